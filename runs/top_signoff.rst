Top sign-off
============

First whole run
---------------

Run ``signoff-top-1`` was the first whole ``signoff run signoff/pwt_top.toml``
in both modes, at commit ``d10558c`` with ``patience = 4`` and four jobs, on
the routed top of ``top-route-1`` and the routed slice's views. It took
94 minutes, 65 of them in drc, which ran on 224 windows of the die. It passed
23 checks (lock, design, size, equiv, crossings, grid, placement, lvs, bench,
rtl, parasitics, corners, clocks, constrained, exceptions, sdc, power, routing,
coverage, macros, gatesim, mutants, goals) and failed six::

    FAIL  structure    5 of 6 items passed, 74 s
            fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": snp_address[0], ...
    FAIL  electrical   7 of 13 items passed, 993 s
            fail slew/func/SS: 117 pins over; worst _24151_/A2 1.77 ns (at most 0.32), _24150_/A 1.768 ns (at most 0.32)
    FAIL  slack        34 of 42 items passed, 995 s
            fail setup/func/SS: -0.014477 ns (at least 0), u_snoop.capture_result_entry[8]$_DFF_P_/QN to u_snoop.snp_answer_hit$_DFF_P_/D; 5 of 13519 endpoints miss
            fail output_setup/func/SS: -0.057958 ns (at least 0), u_intake.beat_data[9]$_DFF_P_/QN to scan_out[17]; 2 of 370 endpoints miss
            fail hold/func/SS: -0.0114 ns (at least 0), snp_address[7] to u_snoop.written_slice[1]$_DFF_P_/D; 1 of 13342 endpoints miss
            fail hold/func/FF: -0.000556 ns (at least 0), u_intake.beat_data[42]$_DFF_P_/QN to u_intake.line_second_data[298]$_DFFE_PP_/D; 2 of 13342 endpoints miss
    OPEN  ir           0 of 2 items passed, 1670 s
            fail drop/VDD: 10.09 % (at most 2), 70.6 mV at u_scheduler.gen_queue[2].u_queue.u_regfile.u_macro (34.42, 157.344)
            fail drop/VSS: 13.859 % (at most 2), 97 mV at u_scheduler.gen_queue[2].u_queue.u_regfile.u_macro (34.42, 156.96)
    FAIL  drc          3 of 4 items passed, 5662 s
            fail rule/M6.W.3: 72 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (421.81, 143.31) in pwt_top, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pwt_top: run once with --record, and commit it
    SIGNOFF FAIL pwt_top (not signed off): 23 passed; failed: structure, drc, slack, electrical, record; open: ir

Causes and fixes
----------------

The six misses have five causes, each fixed for the next top run
(``top-route-2``):

* ``snp_address[5:0]`` is the byte offset of a snooped line, which the design
  ignores by its interface. The configuration now lists it under
  ``[[allow]]`` with that reason, and ``--only structure`` passes
  (7 of 7 items).
* The flow held ``test_mode`` by case analysis, so its port got no buffer and
  its net no repair, and it reached the reset bypass cells of the ring node
  with a 1.77 ns slew. The flow now leaves it free, as it does
  ``scan_enable``. The other slew misses (up to 0.46 ns) are repeaters on long
  top nets, and repair now aims 20% inside the limits.
* ``scan_out[17]`` was driven from a chain that ended at the south edge,
  620 um from its port. The top's chains now turn to end beside their ports.
  Setup and hold repair now keep 10 ps and 20 ps of margin, against the
  -14.5 ps at the snoop's answer registers and the -11.4 ps of input hold at
  SS, which the flow had read as met.
* The register files drew their 10 mA through one M5 strap, and the west
  strip had no VSS bump. The grid and bumps were reworked (see the IR
  experiments below).
* The clock trunk's double-width rule broke M6.W.3 where the router jogged
  the trunk vertically on M6. The rule now doubles the spacing only.

The record check needs a first row for the top in ``runs/signoff.csv``,
which a later whole run writes with ``--record``. The power figure was
50.5 mW for the top's own cells and register files.

Grid experiments
----------------

The grid was judged before routing again, on the routed top's cells with the
old grid removed and a new one built by ``pdngen``, with ``signoff run
--only ir`` on each database (runs ``ir-exp-3`` to ``ir-exp-7``; in ``ir-exp-2`` the register file grid had no way up to M8, and the check stopped on the unconnected grid):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - ``top-route-1``: M5 and M6 at 10.8 um, M7 at 21.6 um, M8 and M9 at 25 um, no VSS bump in the west strip
     - 10.09%
     - 13.86%
   * - Register file grids up to M8, M5 and M6 at 5.4 um, M7 at 10.8 um
     - 2.91%
     - 5.71%
   * - The same, with a VSS bump column over the west strip
     - 2.91%
     - 3.82%
   * - The same, with M8 and M9 at 12.5 um (the grid now in the flow)
     - 1.29%
     - 1.74%
   * - The same, with M5 and M6 back at 10.8 um
     - 4.38%
     - 4.30%
   * - The same, with M7 also back at 21.6 um
     - 4.31%
     - 4.20%

Every layer of the new grid carries its share. M8 and M9 cannot be made wider
than 2 um in the kit (PDN-0107), so their pitch was halved instead. These
figures come from the old placement and routing, so the next run's own IR
check decides.

Second routing, stopped
-----------------------

Run ``top-route-2`` (commit ``cbdb084``, eight threads) took the flow with
all of these fixes through global routing with no overflow. After repair at
global route, setup met with 5.4 ps of slack, and
hold met its 20 ps margin. It was stopped 25 minutes into detailed routing,
because a bench check then showed the start-up fault in the configuration
crossing (see runs/rtl_freeze.rst), whose RTL fix changes the top's netlist.
The next top run starts from that RTL.
