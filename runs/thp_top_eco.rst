Line disable ECO on the released top
====================================

The line disable of release 1.1 is built as an ECO on release 1.0's routed top
(``build/thp_top/final/thp_top.odb`` of run release-1.0, rebuilt unchanged by
make). ``make eco-source eco-synth eco`` applies ``eco/line_disable.patch`` to
a copy of the sources, synthesizes the copy with release 1.0's script and
settings, and runs four steps in sessions of their own at eight threads: edit,
route, repair and final, then GDS, views and hand-off. Runs eco-1 and eco-2 are
the two layouts that reached the end. A whole ``make eco`` takes 11 minutes.

The red squares mark the cells that the ECO added (448 with the antenna
diodes): the APB side of the handshake at the west end of the spine, and the
masking gates, mask buffers and core mask register in the dispatch array.

.. image:: thp_top_eco.png
   :width: 700

What the ECO does
-----------------

- One ``sg13g2_and2_1`` at the D pin of each of the 240 masked ``disp_coef``
  flops, placed beside its flop. The bank-select muxes, the ``stage_tone[0]``
  tree and the bus repeaters keep their cells and wires (DR16).
- The 22 new registers and the 86 gates and 4 tie cells of their logic are
  copied from the synthesized copy. A cone ends where a net of the start has
  the same driver (a register of the same name, a port or a tie). The nets
  ``line_enable_write``, ``line_enable_ready``, ``line_enable_error`` and
  ``line_enable_read[3:0]`` keep their names through synthesis and feed a mux
  at the D pins of ``apb_pready`` and ``apb_pslverr`` and an OR at the D pins
  of ``apb_prdata[3:0]``. The enable synchronizer's first stage takes its D
  from the new run enable flop.
- The copied flops are swapped to their scan twins. The 7 ``clk`` flops follow
  tile chain 11 on core chain 3, and the 15 ``pclk`` flops join chain 8. No
  macro input is rewired.
- The 7 ``clk`` flops hang on the two ungated dispatch-array leaves, which then
  have 8 sinks each. The two ungated APB leaves had room for 2 of the 15 ``pclk``
  flops, so two ``sg13g2_buf_16`` leaves of the same kind are added on the same
  tap.
- Every start cell is locked around each legalization. The nets whose pins
  changed lose their wires and are routed again incrementally, and the 125
  nets under the trunk's non-default rule are routed again from their guides,
  as release 1.0's final stage does (DR17).

Cause and fix of the clock slew miss
------------------------------------

Run eco-1 failed sign-off's clock check in a working run:

::

    fail slew/func/typ_1p20V_25C: 223.74 ps (at most 150), line_acknowledge$_DFFE_PN0P_/CLK; 4 of 2608 pins over

The edit step placed each new cell at the mean of the pins it connects to. The
crossing nets from the APB side, about 1.9 mm west, pulled the 7 new ``clk``
flops 250 to 550 um from their leaf buffers, and the two leaf nets grew to 0.22
and 0.15 pF. The same pull put a core-side gate 700 um from
``u_line_mask.request_sync``, whose Q net reached 294 fF against 300 fF.

In eco-2 a new flop on a release 1.0 leaf is placed at the middle of that
leaf's pins, and a new gate is pulled only towards cells of the clock whose
registers it feeds, so the long wire stays on the crossing net (bounded at
10 ns, no hold check). The read-back nets of ``LINE_ENABLE``, which then ran
575 um, get a second repair at twice the usual margin, which upsized four
gates.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - eco-1 (0011f1d)
     - eco-2 (43843aa)
   * - Setup, slow, worst
     - +0.524 ns
     - +0.502 ns
     - +0.514 ns
   * - Hold, fast, worst
     - +0.081 ns
     - +0.078 ns
     - +0.081 ns
   * - Clock slew, typical, worst
     - within 150 ps
     - 223.74 ps (4 pins over)
     - 71.14 ps
   * - Clock skew, slow
     - —
     - 0.306 ns
     - 0.271 ns
   * - Slew, capacitance and fanout violations
     - 0
     - 0
     - 0
   * - Cells added, resized, moved, removed
     - —
     - 417, 0, 0, 0
     - 415, 0, 0, 0
   * - Nets routed again (sign-off's count)
     - —
     - 1,116
     - 985
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0

The slack figures of eco-1 and eco-2 are sign-off's, from working runs
(``--only``) on each layout. Sign-off counts cells without the 32 or 33 antenna
diodes that the route step adds. The worst setup and hold paths are release
1.0's own, moved by the rerouted trunk. The new paths have room: the dispatch
path through a masking gate had +2.33 ns of setup at the edit step's estimate,
and hold on the new paths is at least +0.18 ns at the fast corner.

Release run
-----------

The release run of 1.1 (run release-1.1, commit c1607e8, ``runs/release_1.1.rst``)
rebuilt eco-2's layout from a fresh clone with the same figures and ended
SIGNOFF PASS at ``thp_top-eco1`` with 34 checks passed, the fault check (6 of
6) and the record among them.

Working sign-off
----------------

Run eco-so-1 is ``signoff run signoff/thp_top_eco.toml --record -j 9`` in full
on eco-2, started at commit 43843aa. The patched copy was written again from
commit f6c3970's patch while it ran, which changed only the bench's model of a
resend's payload and the documents, so the checks that built the bench late in
the run used that bench. 32 checks passed and none failed: lock, rebuilt, size,
design, structure, crossings, frozen, placement, antenna, equiv, routing,
parasitics, electrical, slack, corners, lvs, rtl, bench, constrained, clocks,
exceptions, sdc, grid, drc, coverage, macros, mutants, gatesim (24 of 24),
power, ir, levels and goals. The fault check (six planted faults, each a new
bench build of about 30 minutes) and the record had not finished when the
session ended, so the run has no verdict. The rows of ``thp_top-eco1`` in
``runs/signoff.csv`` come from a later ``--record --only`` run of the checks
that give the figures (run eco-record, ``runs/signoff_runs.rst``).

The kit's extra DRC rules
-------------------------

The release run leaves the kit's extra rules out, as the command does above
10,000 cells. They ran once on the GDS of eco-2 in a working run with a copy of
the configuration that keeps them (``--only drc``, three threads): 862 rules
against 590 for the main rules alone, 0 markers in each of the nine rule
groups, in 71 minutes. Nothing needed fixing. The excerpt is in
``runs/excerpts/eco-extra-drc.txt``.

Not run or open
---------------

- Global routing in a new session counts only the nets that it routes again
  (1.56% of the capacity), so its overflow of 0 says little. Detailed routing,
  with 0 violations left, is the real check of congestion.
- The repair rounds of the repair step have not run on a layout, since nothing
  needed repair after routing.
- The edit step adds buffers on four nets of the start while it repairs the
  new nets (``tile_scan_out[3]``, a net over the fanout limit only with its
  diodes counted, and two ``load_slew`` nets).
