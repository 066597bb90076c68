Mistletoe-DSC design review
===========================

The plan was reviewed by engineers who had no part in it and got only the
requirements and the plan. They worked concrete cases through it by hand and
recomputed its budgets. Nothing was simulated or laid out. Rows R1 to R16 come
from the first review and rows S1 to S5 from a second review of the revised plan.
Every fix below is part of *Mistletoe-DSC specification*, and no requirement was
eased.

The runs in the last column are runs of the testbench (``+test=NAME``). R10 and
R14 to R16 are covered by checks on the final netlists and layouts, whose results
are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Two events hit the low and high halves of one counter word so that one
       reads the word at the edge where the other writes it. The SRAM returns
       undefined data, and the behavioural model hides it.
     - serious
     - The bypass matches word address and tag and forwards the whole merged
       word. A read that meets a write of the same word is suppressed.
     - counter_hits for the counts. The rule that no read meets a write of
       the same word at one edge is an assertion in the SRAM macro's
       simulation model (``tb/dsc_sram_check.sv``), so every bench run on the
       RTL and on both netlists checks it. A planted fault that cuts the
       read suppression fails it (run record *SRAM read-meets-write
       assertion (R1)*).
   * - R2
     - Two hits on one pixel segment, four ticks apart, merged into one count.
     - serious
     - A partner must lie in a neighbouring pixel segment, never the same one,
       in both compares.
     - counter_hits
   * - R3
     - With a marker between the last event of one frame and the first of the
       next, the new event still used the old bank, and the bypass forwarded
       across frames.
     - serious
     - Each event carries a bank tag that selects read bank, write bank and
       bypass. A marker flips the tag.
     - bank_swap
   * - R4
     - With the window stopped by an undrained bank, a third marker was
       accepted without a queue slot and lost. A marker at a full FIFO aliased
       its 9-bit position.
     - serious
     - ``west_ready`` falls early for FIFO space and for marker-queue space.
       Positions are 10-bit counts.
     - backpressure
   * - R5
     - A reset just before a table write's clock edge moved the SRAM enables
       inside their setup and hold window and corrupted a table word that no
       reset clears.
     - serious
     - SRAM address and data registers have no reset. Enable registers reset on
       a ``clk_core`` edge, so a started write completes.
     - core_reset (core side), ahb_reset (``hclk`` side)
   * - R6
     - The 48-cycle bound had no origin when the marker came idle cycles after
       the frame's last event.
     - moderate
     - The origin is the later of the last lane's last event write and its
       marker reaching the counter.
     - min_frame, and measured in every run
   * - R7
     - In a double scatter, the second hit merged into the first and the third
       found no partner, so the photon counted twice.
     - moderate
     - A combined event can absorb a later partner (extended by S4).
     - scatter
   * - R8
     - A single frame bit aliased across an empty frame, so an event matched a
       partner two frames back.
     - moderate
     - A marker entering the window sets a closed bit in every entry, and only
       open entries match.
     - bank_swap
   * - R9
     - The last dead-time interval had no 65th point and read the next
       segment's first word.
     - moderate
     - Each table word holds a factor and the slope to the next point.
     - tables
   * - R10
     - In shift mode, reset synchronisers on the chains could reset other
       chain registers, and a ``test_mode`` change could pass a runt clock
       pulse while the SRAMs were enabled.
     - moderate
     - In ``test_mode`` the synchroniser outputs are replaced by the reset
       pins, cross-domain reset terms are blocked and the SRAMs are disabled.
       Both resets are asserted across ``test_mode`` changes.
     - scan shift simulation through every chain on the final netlists of
       both levels (``make scan-shift``)
   * - R11
     - A stale ready level could start the next frame on a lane that had not
       closed it.
     - moderate
     - The level is replaced by a toggle per lane and a seen bit in the
       sequencer (see S2).
     - stale_frame
   * - R12
     - The FIFO-full ``west_ready`` fell one word late.
     - moderate
     - Covered by the thresholds of R4.
     - backpressure
   * - R13
     - A FIFO skew of 512 cycles between lanes makes the shortest stall-free
       frame about 2,570 cycles, not 2,100, and a stall breaks both latency
       bounds.
     - moderate
     - The shortest frame is derived from the built design, the larger of
       2,070 cycles plus the spread of the lanes' closes and 2,080 cycles
       (2,582 for 512), and both bounds are specified for frames at least that
       long with ``east_ready`` high.
     - min_frame
   * - R14
     - An SRAM clock 0.6 to 0.9 ns early left SRAM input hold short by up to
       0.5 ns at the slow corner, and a buffered offset halves at the fast
       corner.
     - moderate
     - Offset of about 1.0 to 1.1 ns at slow, checked at both corners, with
       delay cells budgeted for what still misses.
     - offset tables of both levels (``make check-offsets``) and sign-off hold
       at the slow and fast corners
   * - R15
     - The turned tables' Metal4 supply pins run parallel to Metal5, so a
       Metal5 macro grid would leave them unconnected.
     - moderate
     - TopMetal1 stripes with stacked vias join the turned tables.
     - sign-off grid check at the top
   * - R16
     - East output and west input hold budgets, taken against the clock at the
       top port, failed by up to 1.3 ns.
     - none
     - No design change. Port budgets count from the registers' mean clock
       arrival, as sign-off measures them, and the west inputs have a
       hold-delay budget.
     - sign-off port budgets and slack at both corners
   * - S1
     - A core reset near a marker loses lane 0's marker N while lane 3 accepts
       its marker N after the reset. The lanes stay a frame apart and every
       later frame is silently mixed.
     - serious
     - Markers carry a frame number. The sequencer drains and discards lanes
       behind the newest number, so the lanes realign within one frame.
     - core_reset
   * - S2
     - With ``east_ready`` low during a drain, the lane's ready level fell and
       rose again before the sequencer received ``drain_last``, and the
       sequencer waited for a low that never came.
     - serious
     - Each lane flips ``frame_toggle`` at a bank close, and the sequencer
       compares it with its own bit, flipped at ``drain_start``.
     - backpressure
   * - S3
     - The delayed compare accepted lags on both sides, twice the prompt
       width, and at a large offset looked beyond the window's history and
       counted nothing.
     - serious
     - The delayed compare is one-sided, lag in [D, D+W], and a WINDOW value
       beyond the history limit or with D not above W is refused.
     - accidental, tables
   * - S4
     - A double scatter along three adjacent strips counted twice, because the
       absorbed middle hit was no longer stored.
     - moderate
     - An absorbed hit stays in the window as a non-counting entry with the
       offset of its survivor, which takes the later partner.
     - scatter
   * - S5
     - ``hresetn`` cleared ``clk_core`` handshake state asynchronously, inside
       the setup window of an SRAM enable register and the configuration clock
       gate.
     - serious
     - ``hresetn`` is synchronised into ``clk_core`` on both edges and applied
       as a synchronous reset after any started access has finished.
     - ahb_reset


Release 1.1 change
------------------

The plan of the rounding change of release 1.1 (*Mistletoe-DSC specification*,
section Changes after release 1.0) was reviewed in its first form, and five
faults were fixed before any work. The runs named in the last column are
described in run record *Release 1.1: rounding ECO on the released top*.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - A sign-off configuration for the ECO under another file name would not
       include the locked limits of the top, and the lock check would not
       notice.
     - serious
     - The configuration is ``signoff/eco/dsc_top.toml``, whose stem names the
       top's locked limits, which it includes.
     - sign-off ``lock`` of the ECO's configuration, which lists the limits item
   * - E2
     - A directed case with ``W_b`` 1.0 cannot show the rounding of the second
       shift, since that product is then exact.
     - moderate
     - The case uses ``W_b`` 1.375 with ``n_b`` 3 and ``f`` 1.5, which gives 7
       in release 1.1, 5 in release 1.0 and 6 with one rounding only.
     - tables, against the typed-in count
   * - E3
     - The error figure of release 1.0 could not come from the patched bench on
       the 1.0 RTL, because the compare with the model stops the run first.
     - moderate
     - The model keeps the 1.0 arithmetic behind ``+arithmetic=1.0``.
     - workload with ``+arithmetic=1.0`` on the 1.0 RTL
   * - E4
     - Specification changes inside the patch would leave the committed
       documents stating the 1.0 arithmetic for the 1.1 views.
     - moderate
     - The specification states release 1.1 and keeps the 1.0 arithmetic in a
       section on the changes. Only the RTL, the model and the bench change go
       into the patch.
     - document only
   * - E5
     - The plan gave the bias as a flat 8 counts, but it depends on the
       weights and on the products' fractions.
     - minor
     - The specification derives it per segment and gives the measured figure
       of both releases.
     - workload, ``FIGURE pixel_error_mcounts``


Release 1.2 change
------------------

Release 1.2 replaces the rounding of release 1.1 (*Mistletoe-DSC
specification*, section Changes after release 1.0). The rows below give the cases
in which the change could go wrong, with the answer of the design and the test or
run that covers each. The runs are described in run record *Release 1.2:
quarter-count rounding ECO on the released top*.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E6
     - With release 1.1's arithmetic, a counter of about ten hits with a factor
       of 1.0 to 1.125 has ``n_b * f`` just above a whole count, and the first
       shift rounds the excess down. The workload's error figure was -514
       thousandths against the goal of 500 either way.
     - serious
     - The scaled count is kept in quarter counts,
       ``c2_b = (n_b * f + 2^11) >> 12``, and rounded to a whole count only in
       ``v_b = (c2_b * W_b + 2^15) >> 16``.
     - workload, ``FIGURE pixel_error_mcounts``: 145 (1.1: -514)
   * - E7
     - A 21-bit scaled count in the weight product would widen its three
       slices and their sum stage, registers that the ECO must keep.
     - serious
     - ``q = c2_b >> 2`` stays in ``scaled_a`` and ``scaled_b``, and
       ``r = c2_b & 3`` goes to the new ``scaled_a_quarters`` and
       ``scaled_b_quarters``. Then
       ``v_b = (q * W_b + ((r * W_b) >> 2) + 2^13) >> 14`` exactly for every
       input, with the proof in the specification, section Pixel datapath. The
       slices keep their operands, and only the low slice takes two addends.
     - model compare in every run, and equivalence to the patched RTL
   * - E8
     - The added addends could overflow a low-slice register.
     - moderate
     - The count low slice holds at most 65535 x 63 + 2048 = 4,130,753, below
       2^22, and the weight low slice at most 524287 x 31 + 49151 + 8192 =
       16,310,240, below 2^24. ``v_b`` stays below 2^21.
     - the large-count case (E11) and equivalence to the patched RTL
   * - E9
     - The typed-in case of release 1.1 (``n_b`` 3, ``f`` 1.5, ``W_b``
       1.375) gives 6 in release 1.2 and also 6 with any of the planted
       faults of E12, so it cannot tell them from the design.
     - moderate
     - A second typed-in case, ``n_b`` 1, ``f`` 1.125 (F 0x4800), ``W_b``
       1.375 (0x5800), gives 2 in release 1.2 against an exact 1.547, and 1 in
       releases 1.0 and 1.1 and with either half or the quarters' share
       dropped.
     - tables, first frame, against the typed-in counts; seen failing there with
       the count half dropped
   * - E10
     - A half that is one off differs from the design only where a product's
       dropped bits end exactly on the half.
     - moderate
     - Boundary cases place count products just below, on and just above
       2^11 in their low 12 bits, and weight products just below, on and just
       above 2^15 in their low 16 bits.
     - tables, first frame, and the planted fault 2047 for 2048
   * - E11
     - In release 1.1, ten hand-made mutants that hold one of bits 19 to 23 of
       a weight low slice at 0 survived, because they show only with more than
       about 4,100 hits on one counter without a saturated pixel.
     - moderate
     - Two lanes hold one counter at 65535 with a factor of 7.999 and a weight
       below 0.125 whose bits 4:0 are set, so that bits 19 to 23 of the weight
       low slice are set and no pixel saturates.
     - tables, interval-63 frame; the ten mutants are caught in a hand probe
   * - E12
     - The planted faults of release 1.1 test neither the quarters' share nor
       the half 2^11.
     - moderate
     - The ECO's configuration plants three faults, each of which the bench
       must fail: the count half dropped, 2047 for 2048 in the count slice, and
       the quarters' share dropped from the weight slice.
     - sign-off ``faults`` of the ECO's configuration, 3 of 3
   * - E13
     - The four new registers would be left out of scan, or would overload the
       clock tree, whose leaves of the path clock all drive 8 registers, the
       fanout limit.
     - serious
     - Each path's two new registers hang on a new leaf buffer on the branch net
       of a neighbouring ``scaled_*`` register's leaf, with a tie cell of their
       own and the nearest scan enable with room. Each follows that register in
       its chain. All four go into scan chain 17, which grows from 547 to 551
       flops, and the scan shift takes that length from the ECO stage's log.
     - scan shift through every chain on the ECO's netlist; sign-off
       ``electrical``, ``clocks`` and ``slack`` (hold at fast)
   * - E14
     - Placing 503 cells of added logic could move released cells or change
       the ports, pins or outline.
     - serious
     - Every released cell is locked while the new cells are placed. Sign-off's
       ``frozen`` check keeps ports, pins, pin order, outline, placement and
       clock tree, and excepts only the four new registers and their two leaf
       buffers. The ECO may add at most 560 cells.
     - sign-off ``frozen`` and the ``cells_added`` goal: 526 added, none
       removed, resized or moved
   * - E15
     - The added logic is synthesized as a block of its own and joined to
       release 1.0's netlist, so the ECO's netlist is not the synthesized
       patched RTL by construction.
     - moderate
     - Equivalence is proved for the ECO's netlist against the synthesized
       patched RTL, and checked against the patched RTL.
     - sign-off ``equiv`` (proof) and ``rtl`` (260 of 6,224 points on random
       runs) of the ECO's configuration

The 125 MHz grade
-----------------

The plan of the second speed grade (*Mistletoe-DSC specification*, section The
125 MHz grade) was reviewed before any work by an engineer who had no part in it,
from the requirements, the plan and the released project, with the bench run once
at 8.0 ns on the patched RTL. The runs named in the last column are described in
run record *Release 1.4, part 1: the 125 MHz grade through global route*. Rows
whose check needs the routed layout are covered in part by that run and in full
only by the grade's sign-off. Rows G8 on are findings of the grade's own runs
after global route (run record *Release 1.4, part 2: the 125 MHz grade routed,
signed off and handed off*).

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 32 18

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - G1
     - The lane's floorplan sizes its core from the netlist's cell area, and keeps
       release 1.0's outline only for a cell area between 225,321 and 225,545 um2.
       A synthesis at 8.0 ns lands outside that window, and the die goals,
       ``frozen`` outline and pins, and the top's rows would all fail.
     - serious
     - The grade's floorplans read die, core, pin shapes and macro places from
       release 1.0's DEF of each level. Utilisation is an outcome: the floorplan
       stage stops outside 52 +- 1%, and the floorplan check holds the same band.
     - floorplan check of the grade's lane (52.1%, PASS) and top (PASS); pins of
       both levels equal release 1.0's; ``frozen`` and ``goals`` in part 2
   * - G2
     - The hand-off constraint writer resolves only plain ``set`` lines in the
       SDC. A period variable with a default of 8.68 would give the grade's
       hand-off constraints 8.68 ns bounds beside views at 8.0 ns.
     - serious
     - The grade has constraint files of its own, ``constraints/g125/``, with
       literal figures: ``clk_core`` at 8.000 ns and every bound of one period at
       8.000 ns. The released files are unchanged.
     - early sign-off of both levels (``sdc``, ``constrained``, ``exceptions``);
       the integrator's check on the grade's views in part 2
   * - G3
     - A lane description generated from the released one has the unpatched top
       and bench around the lane, which prints no error figure and fails the
       typed-in cases of the 1.2 bench.
     - serious
     - ``designs/g125.py`` writes both descriptions of the grade with the RTL and
       bench of the grade's patched copy; the error goal stands on the grade's top
       alone.
     - ``design`` of both configurations (PASS); ``bench`` of both in part 2
   * - G4
     - An RTL change of the grade in ``eco/`` would also be applied to release
       1.2's copy and break its equivalence with the released layout.
     - moderate
     - The grade's own patches are ``eco/g125/*.patch``, applied after the
       quarter-count patch to the grade's copy only. Placement and global route
       called for none, so there are none.
     - release 1.2's copy unchanged; release 1.3's sign-off figures after the
       change; ``equiv`` and ``rtl`` of the grade in part 2
   * - G5
     - An included file can't be overridden, so a shared file holding the lane
       macro and the modes would time the grade's top against the 115.2 MHz lane.
     - moderate
     - ``signoff/dsc_top.common.toml`` keeps the SRAM, port budgets, crossings,
       inserted logic and allowed items. The modes and the lane macro are in each
       of the three top configurations.
     - sign-off of the lane, release 1.0's top and the ECO'd top after the split
       (SIGNOFF PASS, figures recorded); ``design`` of the grade's top
   * - G6
     - The hand-off notes writer prints a bound of 8.68 ns, and the scan-shift and
       reset X benches fix ``CORE_PERIOD`` at 8.68 ns.
     - moderate
     - The notes writer reads the reset pins' bound from the hand-off
       constraints. Both benches take ``CORE_PERIOD`` as a parameter, which
       ``CORE_PERIOD_NS`` sets.
     - ``make xprop-125`` and ``make scan-shift-125`` at 8.0 ns (both pass); the
       grade's hand-off notes in part 2
   * - G7
     - At 8.0 ns, and at 7.99, 7.999, 7.9995 and 8.01 ns, ``counter_hits``
       starts too few table accesses during the drain, since its planner relies
       on the phase drift of 8.68 ns against 20 ns.
     - serious
     - The planner tries every kind and both hold depths at each hclk edge, the
       kinds with the fewest accesses timed as planned first, so it takes
       whatever phases the two clocks have. At 8.0 ns a read's one-cycle hold
       cannot move its end at the bus, so each access is also checked at port B
       of its table, at the edge its hold calls for.
     - ``counter_hits`` at 8.68 and 8.0 ns and the other periods (counts in the
       run record), and failing at 8.0 ns on a copy that never holds reads;
       ``bench`` of both grades
   * - G8
     - After routing, the lane's bank branches are clocked 1.160 ns ahead of the
       register mean and the FIFO's 0.998 ns, outside the flow's 1.05 +- 0.02 ns:
       the branches are padded on placement estimates, and the delay cells come
       in steps of about 0.1 ns at slow.
     - moderate
     - The lane's detailed-route stage trims each branch on the extracted wires,
       in two rounds: a branch clocked too late loses a branch buffer, and the
       last step tries each cell as one more pad, in place of the last pad, or as
       a branch buffer's size. Offsets 1.056, 1.048 and 1.041 ns.
     - the flow's offset tables; ``check-offsets`` (1.051 to 1.073 ns on
       sign-off's parasitics); ``slack`` of the grade's sign-off
   * - G9
     - The top's hclk synchronisers hang from a pad of the hclk tree, which
       release 1.0's clock trim after routing takes out, so they end 1.6 ns
       ahead of the hclk registers and ``port_skew`` fails (1.604 ns against
       0.6 ns at slow).
     - serious
     - The synchronisers' branch never hangs from a clock pad, and the
       detailed-route stage sets a branch again on the extracted wires where it
       lies less than 0.25 ns ahead of the ``clk_core`` register mean.
     - ``clocks`` of the grade's top (0.235 ns); shift-mode removal in
       ``slack`` (+0.078 ns at fast) and in flat timing on both cell revisions
   * - G10
     - The integrator's check compares the worst slack of each port group, so a
       port beyond the 0.015 ns tolerance passes when another port of its group
       is worse: release 1.3's ``scan_in[17]`` is 0.019 ns optimistic in hold.
       The view lumps the pin's 1.3 mm wire into its capacitance.
     - moderate
     - The check compares every port. The view writer moves each input's arcs by
       the difference of the constraints' driving cell on the routed and on a
       shorted wire, and names the correction in the view.
     - ``check-handoff`` of both grades; the bad case
       ``west_input_arc_shifted``, which the group comparison passed

The low-power revision
----------------------

The plan of the low-power revision (*Mistletoe-DSC specification*, section The
low-power revision) was reviewed before any work by an engineer who had no part
in it, from the requirements, the plan, the released project and a sign-off power
report of release 1.3's lane and top with its activity. Nothing was laid out. The
runs named in the last column are described in run record *Release 1.5, part 1:
the low-power revision through routing*, whose section Whole sign-off gives
SIGNOFF PASS for both revision configurations. Findings L6 to L9 came from the
runs of part 2 and are covered in run record *Release 1.5, part 2: the low-power
revision signed off, handed off and released*.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 32 18

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - L1
     - The plan sized leaf clusters by slew. The kit's Liberty sets a default
       fanout of 8, which sign-off's electrical check applies to clock nets, so a
       gate driving one accidental segment's 24 counters, or a leaf of 20 to 30
       loads, fails it.
     - serious
     - Leaves keep at most 8 loads, and a gate over 8 registers drives leaf
       buffers below it. No saving is counted from the cluster size.
     - the gates' subtrees in the run record (every gate drives one buffer, the
       largest leaf 8 loads); ``electrical`` of both revision configurations
       (PASS in their whole sign-off)
   * - L2
     - The plan said a gate leads its registers by its own delay. The snapshot
       gate leads by 0.78 ns at slow, 0.32 ns of it the gate, and an enable taken
       after SRAM read data would keep about 2 ns.
     - moderate
     - Each enable is budgeted against the gate and its subtree, and no enable is
       taken after SRAM read data.
     - ``make gates-lp``: each gate's lead, enable path and gating slack at slow
       and fast in both modes after global route and routed (run record);
       ``slack`` of both revision configurations (PASS in their whole sign-off)
   * - L3
     - The plan called the workload full rate. The power run covers 33,332 cycles
       with events on 63%, a drain on 3.1% and an accidental hit on 3.5%, and the
       window is idle on 37% of them.
     - moderate
     - The workload is described as it is, and every group's enable duty is
       measured on it, the window's included, before the gates are chosen.
     - ``make duty-table`` (duty table of the run record); sign-off's power of
       both routed levels
   * - L4
     - The plan named one offset target of 1.05 ns. At the top that target gave
       1.203 and 1.208 ns at sign-off in release 1.0, and gated branches deepen
       the register tree.
     - moderate
     - The released flow targets stay (lane 1.05 ns, top 0.95 ns), and the
       1.2 ns cap is held on sign-off's figure.
     - the flows' offset tables (run record); the project's offset check on
       sign-off's parasitics in part 2
   * - L5
     - The top's tree script stops when a register's clock pin is driven by
       anything but a clock buffer, so a gate by 8 or fewer registers with no
       buffer between stops the stage.
     - moderate
     - The revision's tree script accepts a clock gate's output where it drives
       at most 8 loads; a gate over 8 registers drives leaf buffers.
     - the top's clock tree stage of the revision (``flow/lp/top/cts.tcl``)
   * - L6
     - The patch kept, inside each gated block, the branch that repeats the
       gate's enable, and gated the counter's bank states on any of six events.
       With ``scan_en`` low, 10 branches of the lane and 5 of the top could then
       never run, and branch coverage fell to 92.5% (lane) and 94.8% (top).
     - moderate
     - Gated registers load on every edge of their gated clock, the bank states
       return to the free clock, and only the counter's clear is gated. The hold
       multiplexers go with the branches.
     - ``coverage`` of both revision configurations (only the released levels'
       two uncovered branches remain); ``equiv``, ``rtl`` and ``gatesim`` of both
   * - L7
     - Without the hold multiplexers the revision's lane holds 198,962 um2 of
       cells, 49.97% of release 1.0's outline, under the plan's band of 52 +- 1%.
     - minor
     - Kept and listed as a miss in ``signoff/pending``, so the revision is not
       signed off. No logic is added to reach a size, and the upper edge, which
       bounds the area, still holds.
     - ``make check-floorplan-lp`` (MISS on the lane's utilisation alone, listed in
       ``signoff/pending``, row ``floorplan_lp``)
   * - L8
     - Part 1 put the top's clock spread of 0.376 ns at slow on the gated
       branches. It comes from the three ``clk_core`` reset synchronisers, which
       the grade's global-route stage clocks early on purpose; the gated
       branches sit within 0.03 ns of the register mean.
     - minor
     - The record is corrected and the tree left as it is. Without the
       synchronisers the spread is 0.098 ns at slow on release 1.5's layout.
       ``make clock-groups-lp`` reports the arrivals by gate.
     - ``make clock-groups-lp`` on the routed top; the project's skew check on
       sign-off's parasitics
   * - L9
     - The power goals hold on the bench's workload, with events on 63% of the
       cycles. With an event on every cycle the window's and the FIFO item
       fields' gates open on every cycle.
     - moderate
     - The integration notes give an estimate of each level's power at that
       rate, marked as an estimate with its derivation and what it leaves out.
     - ``make full-rate`` on sign-off's power reports of the routed levels

The spare-cell base
-------------------

The plan of the spare-cell base (*Mistletoe-DSC specification*, section The
spare-cell base) was reviewed before any layout, from the requirements, the
plan, the released project and sign-off's notes on ECOs and ``[frozen]``. Its
cases were worked from the flow scripts and run records, with no layout run. Each finding was fixed in the plan before the first layout. The runs named
in the last column are described in run record *Release 1.6: the spare-cell
base, its metal-only stage and its release*.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 32 18

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - S1
     - The base mends antenna violations with new diodes, and fill then takes
       every free site, so a metal-only ECO has none. A spare NAND2 input joined
       to a net 150 to 250 um away and closed on Metal3 or Metal4 passes the
       ratio on Metal2 alone, and rerouted ECO nets are known to break the rule
       again. The trial's check list left out ``antenna``.
     - serious
     - Two unconnected ``sg13g2_antennanp`` in every cluster. The metal-only
       stage mends a violation on a changed net by layer hopping or a spare
       diode, never by a new cell. ``antenna`` is among the trials' checks.
     - ``antenna`` of both trials (PASS); the diodes of every cluster in ``make
       spares`` (all open)
   * - S2
     - A spare clock gate with its clock tied low cannot be used: its first use
       adds a sink to a full leaf, changes the kept clock tree and hangs
       registers a gate delay late, 0.20 to 0.32 ns at slow, which takes the
       top's spread toward 0.6 ns and costs about 0.1 ns of hold at fast.
     - moderate
     - Each spare gate is a branch of the free tree of its cluster's clock,
       built and balanced by the tree builder, with its enable tied high, its
       test enable on ``scan_en`` and the cluster's spare flop under it. An ECO
       rewires only the enable and the flop's pins.
     - ``clocks`` and ``electrical`` of both base configurations; the project's
       skew check with the spare flops counted
   * - S3
     - The plan made every spare ``dont_touch``, the flop included, and a
       ``dont_touch`` flop stops the clock tree builder (ODB-0370).
     - moderate
     - Only logic spares, diodes and ties are ``dont_touch``. Flops and gates are
       fixed in place.
     - the clock tree stage of both base levels; ``make spares``, which checks
       each cell's flag
   * - S4
     - The ECO's routing moves clock wiring, and with it the SRAM offsets, which
       were trimmed with delay cells at routing and cannot be trimmed again
       without a cell. The trial checked no offset.
     - moderate
     - The metal-only stage holds every clock net as it was while it routes, and
       compares each clock net's wiring with the base's. The project's offset
       check and offset table run on each trial.
     - ``make offsets-trial``: both trials' offsets and tables equal the base's
       line for line
   * - S5
     - The top's spare count of 2 to 3% contradicted its reach of 150 um: the
       top's logic column of about 560 x 3,780 um needs about 45 clusters,
       about 5% of its cells.
     - moderate
     - The reach is about 200 um at both levels and the count follows from it
       and is reported. The top's west column and the channels are out of
       reach.
     - ``make spares``: 26 and 51 clusters, reach 180.1 and 194.0 um
   * - S6
     - Two more configurations with their mutants, 12.6 to 13.0 minutes each for
       the revision's, would take CI past its 20-minute aim, although their RTL
       and bench equal the revision's.
     - moderate
     - The byte-for-byte identity check covers the base's configurations, which
       run bench and coverage without mutants in CI while they match. ``make
       signoff`` runs them whole.
     - CI's time in a clean clone; ``make test-same-design``, which refuses a
       changed lane RTL line
