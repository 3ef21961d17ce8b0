Flat timing and clock insertion
===============================

Run ``flat-dev-1`` used the scripts of commit ``f87a919`` before either level
was routed. Neither level had a final database, so ``make flat-timing-dev``
and ``make clock-insertion-dev`` were run on the top's first clock-tree
database (``4_cts.odb``) and the slice's ``5_1_grt.odb``, with parasitics
estimated from placement. All figures are
estimates. The flat design has 152,726 cells, four slices, and no unannotated loaded net.

===============  ========  =========  ==========  ===================  ========
Session          WNS (ps)  Into (ps)  Out (ps)    Boundary violations  Time (s)
===============  ========  =========  ==========  ===================  ========
func setup, SS     -221.5      176.8        46.7  0 of 3,064                229
func hold, FF      -153.0     -153.0       147.4  584 of 3,064              258
shift setup, SS    4995.7     6045.9      5954.2  0 of 3,064                164
shift hold, FF     -153.0     -153.0       147.4  584 of 3,064              167
===============  ========  =========  ==========  ===================  ========

================================  ==========  ==========  ======
Clock figure, SS, late arrival    Value (ps)  Limit (ps)  Result
================================  ==========  ==========  ======
Insertion delay                        782.5         595  FAIL
Skew inside each slice                  54.7          80  PASS
Skew across the hierarchy              339.4         100  FAIL
Register pairs across the pins         307.3         100  FAIL
================================  ==========  ==========  ======

Both misses have one cause. The top's own sinks arrive from 443 ps, while the slice clock pins arrive at 503 ps
(spread 0.2 ps) and the slice trees add 280 ps, so the slice registers are clocked about 300 ps after the top
registers that drive them. This gives the hold misses into the slices (worst at ``u_slice1`` ``grant_pending``
from ``u_merge.xmit_grant[1]``). The trunk alone takes 503 ps against its budget of 250 ps.

The setup miss is on ``snp_valid``. In a flat session ``at_mean_arrival`` averages over 31,362 registers, 25,808
of them in the slices, and picks a slice register (727.5 ps) as the reference where the top's own flow picks one in
``u_merge``. Until the hierarchy skew is within its limit, the top's port budgets read about 250 ps worse flat.

In shift, OpenSTA disables the clock arc of the 692 clock gates whose SE is held at 1, so the scripts set SE to 0
for the timer and drop the enable checks of those gates. The memories have only typical views. Each session took 3
to 4.5 minutes on two threads, mostly in the constraints' mean-arrival measurement. The extracted run is still to
do (``make flat-timing clock-insertion`` once both ``6_final`` files exist). Both self-tests pass.

Second estimated run
--------------------

Run ``flat-dev-2`` (commit ``346151e``) read the routed slice's netlist and
extracted SPEF under each instance, and the top's global-route database from
its designed trunk, balanced against the routed slice's view, with parasitics
estimated from placement. The top part is still an estimate. Every clock
figure is within its limit::

    Insertion delay, latest sink               521.0 ps  limit  595 ps  PASS
    Skew inside u_slice0                        64.8 ps  limit   80 ps  PASS
    Skew across the hierarchy                   65.3 ps  limit  100 ps  PASS  31362 sinks, 455.7 to 521.0 ps
    Skew of register pairs across the boundary    57.9 ps  limit  100 ps  PASS  3036 pairs

The trunk reaches each slice pin at 249 ps, with 0.5 ps of spread between the
four, and the slice's own tree adds 272 ps. No path across a slice boundary
fails::

    func  setup slow  WNS    -72.2 ps  into slices     85.5 ps  out of slices      8.2 ps  violating boundary endpoints 0 of 3064  FAIL
    func  hold  fast  WNS     -2.9 ps  into slices     25.1 ps  out of slices     11.6 ps  violating boundary endpoints 0 of 3064  FAIL
    shift setup slow  WNS   4972.8 ps  ...                                         violating boundary endpoints 0 of 3064  PASS
    FLAT TIMING FAIL

The worst setup path is inside the top, from the ring node's configuration
register into the configuration crossing (``u_config_crossing.backoff[37]``),
and the worst hold path ends at ``u_ring_node.backoff[47]``, so both belong to
the top's own repair after routing. The script fails the run on them, as it
should, and the final run waits for the routed top.

Final netlists
--------------

Run ``flat-final-1`` read the final netlists and extracted SPEF of both
levels: the routed slice of ``slice-route-2`` under each of its four
instances, and the routed top of ``top-route-1``. The scripts are those of
commit ``b658bea``, whose clock measurement also adds the register files'
write clocks, which ``all_registers`` leaves out (31,366 clock pins, 32
memories). No loaded net is unannotated.

Every clock figure is within its limit::

    Insertion delay, latest sink               513.3 ps  limit  595 ps  PASS  u_merge.capture_data[331]$_DFF_P_/CLK
    Skew inside u_slice0                        64.8 ps  limit   80 ps  PASS  6452 sinks, 434.3 to 499.1 ps
    Skew across the hierarchy                   79.2 ps  limit  100 ps  PASS  31366 sinks, 434.1 to 513.3 ps
    Skew of register pairs across the boundary    73.8 ps  limit  100 ps  PASS  3036 pairs

The trunk reaches the slice pins at 227.0 to 237.7 ps and the slice's tree
adds 272 to 274 ps. The flow's own report on the routed top gave 111 ps of
skew, because it added the slice view's early latency (178 ps) to the slice
pins, which is below every slice sink that the flat measurement finds
(207 ps after the pin). The flat figure judges the target.

Timing fails on a few paths::

    func  setup slow  WNS    -52.4 ps  TNS -2199.8 ps  into slices   4.3 ps  out of slices  -8.1 ps  violating boundary endpoints 1 of 3064  FAIL
    func  hold  fast  WNS     -5.5 ps  TNS   -41.4 ps  into slices   9.7 ps  out of slices  15.9 ps  violating boundary endpoints 0 of 3064  FAIL
    shift setup slow  WNS   4996.8 ps                                                          violating boundary endpoints 0 of 3064  PASS
    shift hold  fast  WNS     -2.9 ps  TNS   -13.5 ps  into slices   9.7 ps  out of slices  15.9 ps  violating boundary endpoints 0 of 3064  FAIL
    FLAT TIMING FAIL

The worst setup path leaves the top's last chain flop for ``scan_out[17]``
across 620 um of wire. The one boundary miss is the same kind, from slice 1's
chain end to ``scan_out[7]`` (-8.1 ps). The rest of the total is the slices'
own setup miss of ``signoff-slice-2``, four times over. Hold fails at the
output ``tx_data[165]`` in both modes (-5.5 ps at FF in the functional mode,
-2.9 ps in shift). Each session took 3.5 to 4.5 minutes on two threads.
The top's chains now end beside their ports, and its flow repairs hold with
20 ps of margin, for the next top run.

On the ECO'd levels
-------------------

``flat-final-2`` (``fe0412b``) timed the ECO'd top of ``top-route-8``
with the ECO'd slice of ``slice-route-5`` in each of its four places, both
with their extracted SPEF, and measured the clock from the corner pin::

    func  setup slow  WNS   -248.4 ps  TNS    -1656.5 ps  into slices   -248.4 ps  out of slices     58.2 ps  violating boundary endpoints 39 of 3064  FAIL
    func  hold  fast  WNS     -5.8 ps  TNS      -95.7 ps  into slices     21.6 ps  out of slices     10.5 ps  violating boundary endpoints 0 of 3064  FAIL
    shift setup slow  WNS   4947.0 ps  TNS        0.0 ps  ...  PASS
    shift hold  fast  WNS     -5.0 ps  TNS      -61.7 ps  into slices     21.6 ps  out of slices     10.5 ps  violating boundary endpoints 0 of 3064  FAIL
    Insertion delay, latest sink               543.1 ps  limit  595 ps  PASS  u_slice0/u_memory.u_ram_byte_enable.u_macro/clk
    Skew inside u_slice0                        78.5 ps  limit   80 ps  PASS  6452 sinks, 464.6 to 543.1 ps
    Skew across the hierarchy                  108.2 ps  limit  100 ps  FAIL  31366 sinks, 434.9 to 543.1 ps
    Skew of register pairs across the boundary    94.3 ps  limit  100 ps  PASS  3036 pairs

The setup misses into the slices are the two long M2 and M3 nets of the
top's routing and the pins that share their wires (``runs/top_route.rst``).
Hold across the boundary passes at FF in both directions. The worst hold
miss is at the output ``tx_data[189]`` (-5.8 ps), as on the first routing.
The slices' own skew passes in all four places, and insertion passes. Skew
across the hierarchy misses by 8.2 ps, between the top's earliest
registers in ``u_intake`` (434.9 ps) and the slices' memories; the slices'
pins spread by 16.9 ps, since the trunk to slices 0 and 1 is longer.

After the ninth top routing
---------------------------

``flat-final-3`` (``5fc0c58``) timed both ECO'd levels flat, ``top-eco-9``'s
top with ``slice-eco-20``'s slice, and measured the clock::

    func  setup slow  WNS    -66.9 ps  TNS     -821.4 ps  into slices    -66.9 ps  out of slices     87.4 ps  violating boundary endpoints 34 of 3064  FAIL
    func  hold  fast  WNS     -2.1 ps  TNS       -5.8 ps  into slices     42.2 ps  out of slices     27.9 ps  violating boundary endpoints 0 of 3064  FAIL
    shift setup slow  WNS   4896.2 ps  ...  PASS
    Insertion delay, latest sink               544.7 ps  limit  595 ps  PASS
    Skew inside u_slice0                        76.1 ps  limit   80 ps  PASS  6452 sinks, 443.5 to 519.7 ps
    Skew inside u_slice3                        78.5 ps  limit   80 ps  PASS  6452 sinks, 466.2 to 544.7 ps
    Skew across the hierarchy                  101.7 ps  limit  100 ps  FAIL  31366 sinks, 443.0 to 544.7 ps
    Skew of register pairs across the boundary    74.2 ps  limit  100 ps  PASS  3036 pairs

The long nets are gone, and setup into the slices improved from -248.4 to
-66.9 ps. The worst path runs from ``u_snoop.slice_snp_address[5]`` to
``u_slice3/u_lookup.request_address[5]``, into an east slice, whose clock
pins the tree ECO made earlier; the top's sign-off, which times the slice by
its views, passes the same path, so the flat reading of the slice's input
registers is the next thing to look at. The hold miss (-2.1 ps at FF) is
inside slice 3, from ``u_tag_state.source[109]`` to
``u_transmit.grant_pending``, which the slice's own sign-off passes at
+5.3 ps: hold inside a block reads a few picoseconds worse flat, and the
slice's ECO stage keeps only 5 ps. Skew across the hierarchy came down from
108.2 to 101.7 ps and still misses by 1.7 ps. Flat, the west slices start
21 ps before the east ones (443.0 against 464.1 ps), twice the spread that
the top's view-based report gave (``top-eco-9``: 239.5 to 252.7 ps at the
pins), so one more buffer of about 10 ps at each west slice pin is the
next step.

``flat-order-1``
----------------

Flat timing and the clock measurement of the ordering ECO'd design, at
commit ``df770be``'s flow files, as ``make signoff`` now runs them::

    make flat-timing FLAT_WORK=build/flat_order FLAT_TOP_RESULTS=build/top/results/asap7/pwt_top/order \
      FLAT_SLICE_RESULTS=build/slice/results/asap7/pwt_slice/order FLAT_TOP_TOML=signoff/pwt_top_eco.toml \
      FLAT_SLICE_SDC=build/eco/src/constraints/slice/margins.sdc
    make clock-insertion (the same settings)

The slice is ``slice-order-6``. The top's order variant was the database of
``top-order-3``; ``top-order-4``, run after it against ``slice-order-6``'s
views, wrote a netlist and a DEF identical to it, so the figures stand for
``top-order-4``::

    func  setup slow  WNS     10.5 ps  TNS        0.0 ps  into slices     31.4 ps  out of slices     61.3 ps  violating boundary endpoints 0 of 3068  unannotated 0.000%  PASS
    func  hold  fast  WNS      6.4 ps  TNS        0.0 ps  into slices     48.7 ps  out of slices     20.3 ps  violating boundary endpoints 0 of 3068  unannotated 0.000%  PASS
    shift setup slow  WNS   4965.1 ps  ...  PASS
    shift hold  fast  WNS      6.4 ps  ...  PASS
    FLAT TIMING PASS
    Insertion delay, latest sink               569.8 ps  limit  595 ps  PASS  u_slice0/u_memory.u_ram_byte_enable.u_macro/clk
    Skew inside u_slice0                        78.4 ps  limit   80 ps  PASS  6457 sinks, 491.3 to 569.8 ps
    Skew across the hierarchy                   80.9 ps  limit  100 ps  PASS  31386 sinks, 488.9 to 569.8 ps
    Skew of register pairs across the boundary    68.7 ps  limit  100 ps  PASS  3040 pairs
    Spread of the slice clock pins 2.4 ps

Against the closed design (``flat-final-6``) the slice's tree reaches its
latest sink 2.5 ps later (tree 280.4 ps against 277.9 ps from the slice
pin), and the skew inside each slice rises from 75.8 to 78.4 ps, 1.6 ps
under its limit: the five new registers and the strengthened and buffered
nets load the leaves near the address memories. The worst setup path is
the slice's own. A trial of the same target on ``slice-order-4`` and
``top-order-3`` also passed (setup +13.5 ps, hold +7.4 ps).
