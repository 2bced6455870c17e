Design review
=============

The plan was reviewed before design work by engineers who had no part in it.
They worked concrete cases through it and recomputed its budgets. DR1 to DR9
come from the first review and DR10 to DR13 from a second review of the
revised plan. Every fix below is part of the design as specified, and each row
names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With one tone per cycle, tile 0 takes tones 0, 6 and 12. A gain product
       issued at T3 leaves y0 of tone 0 in a register that tone 6 overwrites
       one edge before the result register loads, and the tone index is in no
       copy, so ``res_tone`` reports the wrong tone. Tones 12 or more cycles
       apart hide it.
     - Serious
     - g0·u0 moves to multiplier 0's free slot at T6. g0 joins the T6 copy,
       the tone index and valid bit get their own pipeline, and the schedule
       table lists every value's lifetime, none over 6 cycles.
     - Sustained run with distinct tone indices and distinct points on every
       line, checked bit-exact against the model. Slot and lifetime check of
       the schedule tables. The planted fault ``tile_value_lifetime`` (g0 read
       after the next tone reloads it) fails the tile bench's sustained run.
   * - DR2
     - The last tone of a symbol leaves its ``disp_load`` bit set in a gated
       dispatch register. No tone follows, the gate stays shut, and the tile
       reloads the same tone every cycle with ``out_valid`` stuck high. A tile
       gate that closes at T13 strands ``res_valid`` the same way.
     - Serious
     - Every valid and load bit sits on the ungated clock or inside its own
       stage's enable (incoming valid OR own valid). The tile gate stays open
       one edge past ``res_valid``.
     - Single tone followed by idle, and a burst followed by idle, checking one
       ``out_valid`` pulse per accepted tone and no duplicate. The planted
       faults ``tile_gate_strands_valid`` and ``dispatch_gate_strands_load``
       fail the ``gaps`` runs of the tile and top benches.
   * - DR3
     - ``rst_n`` falls, and a two-flop synchronizer shows it on ``pclk`` 25 to
       60 ns later. A command in that window hangs the bus, or is aborted and
       then performed after a short reset, or completes the next command
       without writing it.
     - Serious
     - The core-in-reset flag is set asynchronously and released through a
       ``pclk`` synchronizer, with "in reset" as its reset value. Commands get
       ``apb_pslverr`` while it is set and raise no request. No new request
       rises before the synchronized acknowledge reads 0.
     - APB coefficient access in every ``pclk`` cycle around ``rst_n``
       assertion and release, and the first access after each reset ends.
   * - DR4
     - ``presetn`` asserts between a write request for tone 37 and its grant,
       and the reset payload (address 0, data 0) is written to word 0. A core
       reset between acknowledge and the APB capture returns zeros with OKAY.
     - Serious
     - Payload and read-data holding registers have no reset. Each side copies
       on the first synchronized edge of the handshake. A request cut by a
       one-sided reset lands whole at its own address or not at all, and the
       APB side reports which.
     - Each reset alone, at its minimum length, in every cycle of a
       coefficient write and of a read, checking SRAM contents and read data
       against the model.
   * - DR5
     - Metal1 and Metal5 are both horizontal in this kit. A tile grid of rails
       and Metal5 straps reaches about one rail in 13. The turned SRAMs' Metal4
       supply pins also run parallel to the top's Metal5.
     - Serious
     - The tile grid is Metal1 rails, sparse vertical Metal4 straps and
       horizontal Metal5 pins. The top reaches the SRAM pins from vertical
       TopMetal1 through via stacks.
     - ``check_power_grid`` on every supply net at both levels, and static IR
       drop from sign-off, first at each level's floorplan.
   * - DR6
     - From a west-edge pin the east tiles' clock pins are 3.7 to 4.1 mm away.
       A stock tree at about 0.79 ns/mm gives 3.3 ns to the pin, plus 2.0 ns in
       the tile, which is over the 4.6 ns cap.
     - Serious
     - ``clk`` enters near the middle of the north edge and drives a scripted
       ``sg13g2_buf_16`` trunk on a double-width rule. The tile tree is
       measured first, and the split is fixed from it.
     - Flat insertion-delay measurement at the slow corner, pin to every flop
       at both levels, after each clock tree run.
   * - DR7
     - A 0.6 mm dispatch hop to a centre tile has about 0.29 ns of data delay at
       the fast corner. Padding the top's leaves with delay cells that scale
       unlike the tile's buffers leaves about -0.19 ns of hold.
     - Minor
     - The top's leaves are padded with the tile tree's cell types. The hop is
       timed flat at the fast corner, and hold buffers on its 395 nets are
       budgeted.
     - Flat timing across the hierarchy, hold at the fast corner, in both
       modes.
   * - DR8
     - Six tile outlines of about 700 um square are 2.94 mm², not 2.65. With
       the top's own cells the planned 9.5 mm² core sits at 55%, not 52%.
     - Minor
     - Top utilization counts SRAM and tile outlines, and the core is sized at
       about 10.1 mm².
     - Utilization script at both levels on the placed design, run in CI.
   * - DR9
     - Reset bypass is at the top and the tile gate's test enable is
       ``scan_en``, so a tile ``test_mode`` port would be an unread input.
     - Minor
     - The tile has no ``test_mode`` port.
     - Sign-off structure check on the tile netlist.
   * - DR10
     - ``rst_n`` falls just before an edge. The enables, write enable and
       address select of a bank's SRAMs, over a millimetre apart, change
       inside the setup window, which tears a coefficient write or sends it to
       the wrong address.
     - Serious
     - Every flop that feeds SRAM enables, addresses or selects is reset by a
       core reset that is synchronized on assertion as well as release.
       ``in_ready`` still falls at once. The two extra edges are counted in the
       minimum ``rst_n`` length.
     - Directed run with ``rst_n`` asserted in every ``clk`` cycle of a write,
       and recovery and removal timing of that reset.
   * - DR11
     - The core-in-reset flag changes asynchronously but is used as data by the
       APB logic. The state flop and the request flop can disagree, and
       ``apb_pready`` or ``apb_pslverr`` can change at the master's sampling
       edge.
     - Serious
     - The flag passes two more ``pclk`` flops, reset to "in reset", before any
       APB logic reads it. Their delay is counted in the minimum ``rst_n``
       length.
     - Run with an APB access in every ``pclk`` cycle around ``rst_n``, and the
       sign-off crossings check. The planted fault ``core_flag_unstaged`` (the
       flag read straight from its synchronizer) fails the top bench's
       ``reset_core`` run, because STATUS.CORE_RESET and ``apb_pslverr`` then
       follow the flag two ``pclk`` edges early. The hazard itself, an
       asynchronous flag sampled differently by two flops, is seen by no
       check: zero-delay simulation samples one settled value, and the
       crossings check sees no new crossing. A change that dropped the flops
       and kept the timing would pass.
   * - DR12
     - Only even tones keep a copied command waiting for up to a symbol.
       ``presetn`` pulses, software raises request B, and the core issues the
       old command A and acknowledges it, which completes B without doing it.
     - Serious
     - The core discards a copied, unissued command once its synchronized
       request reads 0, and the minimum ``presetn`` length covers that. The
       claim that a command waits at most two cycles is limited to streams
       whose parity alternates.
     - Directed run with even tones only and ``presetn`` pulsed while a write
       waits, then a second write that must land. The planted fault
       ``stale_command_after_apb_reset`` fails the top bench's ``reset_apb``
       run.
   * - DR13
     - The APB side cannot tell whether a write cut by a core reset has landed,
       since the acknowledge may be cleared before ``pclk`` samples it or the
       reset may come before the grant.
     - Minor
     - The interface states that ``apb_pslverr`` on a command cut by a core
       reset leaves the word with either its old or its new value, whole.
       Software reads it back or writes it again.
     - Reset-in-every-cycle runs, which accept exactly those two outcomes.

Line disable
------------

The per-line disable of release 1.1 changes the architecture, so its plan had
the same review, by an engineer who had no part in it. It read the
requirements, the plan of the change and the released interface and
specification. DR14 to DR17 are its findings. Two lesser points were taken up
as well: start cells that repair resizes stay locked like the rest, and the
read data of ``LINE_ENABLE`` share the write's address decode.

Every test and run that the rows name ran in the release run of 1.1 (run
release-1.1), and each passed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR14
     - ``LINE_ENABLE`` is 0x7 on both sides and a tone arrives every cycle.
       ``rst_n`` pulses alone and the core mask returns to 0xF, ``in_ready``
       rises three edges after the reset, and the resent 0x7 lands several
       edges later, so six to eight tones carry a nonzero line 3. After
       ``presetn`` alone, a ``CTRL.ENABLE`` write lets about two tones run on
       the core's old mask before the 0xF resend lands.
     - Serious
     - The APB side keeps an in-step flag, cleared when it sees either reset
       and set on the resend's acknowledge. The core's enable is
       ``CTRL.ENABLE`` AND the flag, so ``in_ready`` stays low until both
       sides hold the same mask. The interface gives the new bound, the ninth
       ``pclk`` edge after the reset ends plus three ``clk`` edges.
     - The top bench's ``line_reset`` run: each reset alone and both at the
       minimum length, in each cycle of the handshake and of a resend, with a
       line disabled and a tone offered every cycle. Its monitors check the
       mask of every tone and the ``in_ready`` bound. The planted fault
       ``line_enable_without_in_step`` (the run enable without the flag) fails
       it.
   * - DR15
     - ``presetn`` alone with line 3 down. The resend of 0xF rises, software
       writes 0x7, finds the request high and completes on the resend's
       acknowledge. ``LINE_ENABLE`` reads 0x7 while the core masks with 0xF. A
       handshake shared with ``COEF_CMD`` would also let a command complete
       unwritten, and make a line enable write wait for an SRAM bank.
     - Serious
     - ``LINE_ENABLE`` has its own handshake. A resend is marked, and a write
       that finds one in flight waits until its acknowledge reads 0 and then
       raises its own request. The wait-state bound counts one resend.
     - The top bench's ``line_reset`` run, with a ``LINE_ENABLE`` write whose
       setup phase ends in each ``pclk`` cycle of a resend after each reset
       alone, its read-back and the mask of the next dispatched tone. The
       planted fault ``line_enable_completes_on_resend`` fails it.
   * - DR16
     - In the routed top, the fan-in cones of ``disp_coef[239:0]`` hold the
       240 bank-select muxes near the SRAM block, the ``stage_tone[0]`` buffer
       tree and the repeaters of the 1.5 to 2.4 mm bus. Copied cones share no
       names with them, so a cone copy removes all of them, reroutes the bus
       on the spine's Metal3 and moves over 240 start cells.
     - Serious
     - One AND gate at the D pin of each masked ``disp_coef`` flop. Only the
       new registers and their logic come from the synthesized copy.
       Equivalence against the changed RTL proves the result.
     - Sign-off of the ECO (``thp_top-eco1``): ``[frozen]`` placement with no
       start cell moved or removed, equivalence against the changed RTL, and
       the ECO's bounds on cells added and nets routed again.
   * - DR17
     - A new session's router misreads the tapered vias of the 125 clock nets
       on the non-default rule, so release 1.0's final stage reroutes all of
       them. An ECO that reroutes only the nets it touches reopens the trunk,
       and the insertion and skew figures of release 1.0 no longer describe a
       rerouted trunk.
     - Serious
     - The ECO reroutes the 125 ruled clock nets as the final stage does, its
       bound on rerouted nets counts them, and flat timing measures insertion
       and skew again on the ECO's layout.
     - Routing and clock checks in the sign-off of the ECO, and the project's
       flat timing on the ECO's layout, which measures insertion and skew
       again.


Power recovery (release 1.2)
----------------------------

The plan for release 1.2 adds a clock gate to each tile register group that
loads once or twice per tone, derives both outlines again and sets power
goals. Its review found the RTL change sound and four faults in the clock
tree, the power figures and the outline.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR18
     - Release 1.1 clocks all 1,470 tile flops through one tree under the
       root gate, 1.261 to 1.453 ns with 0.192 ns of skew. Built apart under
       13 group gates, a 32-flop group sits about two buffer levels below its
       gate and the 480-flop root group about five, so the small groups are
       clocked 0.4 to 0.6 ns early. Paths into ``u1`` to ``u3``,
       ``partial2/3``, ``y0`` to ``y2`` and ``res_point`` lose that on setup
       (+0.228 ns in 1.1), paths from ``u0`` to ``u3`` and ``t0`` lose it on
       hold (+0.058 ns), and every tile register is on an ``rst_n`` port path
       that must lie within 300 ps of the mean.
     - Serious
     - The gates form one level of one balanced tree. Every gate, the root
       gate included, is a sink of the upper tree at the same depth, placed
       at the centre of its group, and each branch ahead of its gate is padded
       to the latest branch's mean. Each gate's clock still arrives before the
       ``stage_valid`` flops that drive its enable.
     - The tile clock report at the tree stage (each gate's mean and the
       worst register off the tile mean, three corners), the tile's sign-off
       clocks and slack, the project's flat hold at the dispatch hop, and
       shift-mode hold at the fast corner.
   * - DR19
     - The standard cells of both levels draw 181.00 mW and the SRAMs
       36.31 mW counted from their clock edges, 217.31 mW in all, while the
       top's sign-off figure is 198.87 mW, because its timer weights SRAM
       clock energy by the product of the enable duties. A goal on that
       figure reads as a cut from the whole block, and an SRAM enable change
       would be scored by the wrong model.
     - Serious
     - The block's full-load figure is standard cells plus edge-counted
       SRAMs. The sign-off figure of the top is compared only with itself, and
       an SRAM enable change is judged by the edge-counted figure.
     - The power script's ``sram`` and ``sram_timer`` columns beside
       sign-off's figure for the same window, on 1.1 and on 1.2
       (``runs/power_recovery.rst``).
   * - DR20
     - With each tile at 17.5 mW the six tiles draw 105.0 mW, so a top goal
       of 172 mW needed 3.3 mW from the rest and a standard-cell goal of
       155 mW needed 2.25 mW from the top's own cells, while the plan named
       no top change.
     - Serious
     - Every goal follows from one budget. Each tile saves about 4 mW (tile at
       most 17.5 mW), so the standard cells of both levels are at most
       158 mW and the top's sign-off figure at most 176 mW. A top change that
       the breakdown justifies comes on top of these.
     - The breakdown of the 1.1 layout before the goals were set, then the
       goals check of sign-off at both levels and the project's power script.
   * - DR21
     - About 940 hold multiplexers of 18.1 um² leave the tile, about
       17,000 um² or 3.5 points of the 483,080 um² core, so the tile would
       place near 54.6% in release 1.0's outline, below the 58% set at RTL
       freeze and outside the floorplan check's band.
     - Serious
     - Release 1.2 is a new RTL freeze. Both outlines are derived again from
       the measured areas as at release 1.0's freeze, with pin order and pin
       edges kept and the SRAM block and tile rows in their arrangement.
     - The project's floorplan check on both levels at global placement and
       at placement, and the locked die-area goals.

Lesser points carried into the work: each gate's enable and ``scan_en``
checks are timed again, since gate clocks run ahead of the flops' mean; the
fast-corner power is given beside each goal, and glitch power is left out;
idle power is measured again, since the upper tree now runs to every gate;
repair repeaters, antenna diodes and former ECO cells follow a stated rule in
the breakdown; a planted fault enables one group gate an edge late; and the
main line's ``make signoff`` no longer applies the line disable patch.
