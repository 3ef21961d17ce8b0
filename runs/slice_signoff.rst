Slice sign-off
==============

Run ``signoff-slice-1`` was the first whole ``signoff run`` of the routed
slice (``slice-route-2``) at commit ``f35d83b``, with eight cores and
``--record``. It took 18 minutes. Twenty-two checks passed, among them the
bench and gate simulation, equivalence with the synthesized netlist and the
RTL, crossings, routing, DRC, LVS, clocks, constraints and mutants::

    PASS  routing      6 of 6 items passed, 832 s
    PASS  drc          3 of 3 items passed, 1021 s
    PASS  lvs          7 of 7 items passed, 265 s
    PASS  gatesim      24 of 24 items passed, 992 s
    SIGNOFF FAIL pwt_slice (not signed off): 22 passed; failed: power, ir, parasitics, slack, electrical

Names of the scan port buffers
------------------------------

Three failures had one cause::

    fail SS: 16 of 32155 loaded nets have no or partial parasitics (unrouted or open?): _01603_, _01696_, _06031_, scan_out[0]_scan, scan_out[1]_scan and 11 more
    error run: the parasitics do not fit the layout (instance scan_out\[2\]_scan_buffer:A not found)

The scan stitch script names each port buffer and its net after the port bit
(``scan_out[2]_scan_buffer``). Extraction wrote the instance with escaped
brackets and the net without, so the SPEF did not match the netlist on the
eight buffers' 16 nets, and the power and drop runs stopped. The routing check
found no open. A hook in the fill step now renames them without brackets
(``scan_out_2_scan_buffer``), and the slice was finished again from the fill
step for ``signoff-slice-2``.

Timing and slew
---------------

Setup misses by 22.9 ps at SS on 41 endpoints (539 ps in all). Each runs from
an address memory's read data through the four-way compare and the hit
encode into the tag state's predecessor field, which fans out to 64 flops::

    fail setup/func/SS: -0.022943 ns (at least 0), u_memory.gen_address_way[2].u_ram_address.u_macro/rd_out[6] to u_tag_state.predecessor[153]$_DFFE_PP_/D; 41 of 13556 endpoints miss, by 0.539 ns in all

The memory is clocked 54 ps after the capturing flop (297 ps against 243 ps
from the slice pin), because it hangs one buffer below the register tree and
the flop's branch is gated. The memories' views are typical only, so this
path is an estimate.

Hold misses by 6.3 ps at SS and 6.1 ps at FF on one input, ``wr_data[16]`` to
its port register ``u_store.beat_data[16]``, with the 0 ps minimum input
delay of the slice budget. Ten pins exceed the 0.32 ns slew limit, the worst
an input buffer at 0.341 ns.

Each of these is listed in the open items with its figure. They are for an
ECO round on the routed slice (useful skew on the compare's endpoints, a
delay cell on the one input, and larger drivers on the ten nets), which was
not run in this pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-slice-1``
   * - Setup slack at SS
     - -22.9 ps, 41 endpoints
   * - Hold slack at FF
     - -6.1 ps, 1 endpoint
   * - Slew over the limit
     - 10 pins, worst 0.341 ns
   * - Cell area
     - 4,836 um2
   * - Wire length
     - 297,490 um
   * - Mutants
     - pass (one survivor, an inverted memory clock that no output shows)

Second run
----------

Run ``signoff-slice-2`` (commit ``1cec831``) judged the slice finished again
from the fill step with the renamed buffers. Parasitics and power now pass
(42.1 mW on the workload), and the static drop is measured::

    PASS  parasitics   3 of 3 items passed, 267 s
    PASS  power        3 of 3 items passed, 775 s
    FAIL  ir           0 of 2 items passed, 990 s
            fail drop/VDD: 1.913 % (at most 1), 13.4 mV at u_memory.gen_address_way[3].u_ram_address.u_macro (79.04, 180.768)
            fail drop/VSS: 1.832 % (at most 1), 12.8 mV at u_memory.gen_address_way[3].u_ram_address.u_macro (79.04, 180.768)
    SIGNOFF FAIL pwt_slice (not signed off): 24 passed; failed: ir, slack, electrical

The drop peaks at the north-east address memory, in the corner farthest from
most of the M6 pin shapes. Each memory's M4 supply bars reach the grid only
where an M5 strap crosses them, and the memories' own 1.5 mW to 3 mW are drawn
through those few vias. M5 straps at a closer pitch over the memories, with
their own connections, are the fix for the next slice build. The setup, hold
and slew misses are those of the first run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-slice-1``
     - ``signoff-slice-2``
   * - Checks passed
     - 22
     - 24
   * - Power on the workload
     - not run
     - 42.1 mW
   * - Static drop, VDD and VSS
     - not run
     - 1.91%, 1.83% (limit 1%)
   * - Setup slack at SS
     - -22.9 ps
     - -22.9 ps
   * - Hold slack at FF
     - -6.1 ps
     - -6.1 ps

ECO trial on the routed slice, stopped
--------------------------------------

Run ``slice-eco-1`` tried the stage ``make slice-eco`` (script
``flow/slice/eco.tcl``, four threads) on the routed slice of
``slice-route-2``. The stage reads the final database with the extracted
SPEF at each corner, repairs slew, setup (to 10 ps) and hold (to the flow's
margin) with the placement and routing estimated only for the nets it
changes, legalizes, destroys the wires of every touched net and routes them
again incrementally, then fills and writes the database as the fill step of
its own flow variant, ``eco``, whose final report, GDS and views follow as
for the base variant.

Its incremental detailed route did not converge in time. The router's log
read 2,648 violations after the first pass, 641 after the second and 593
after the third, each pass taking about 40 minutes at four threads, and the
run was stopped there; no database was written, so the stage has no figures
of slack. The stage stays in the flow as it was run, outside ``make signoff``
and CI, and is unfinished. What the next attempt changes: it runs at eight
threads, and it repairs first by threshold-voltage swaps and sizing that keep
each cell's footprint, so that far fewer nets lose their wires, before it
adds any buffer.
