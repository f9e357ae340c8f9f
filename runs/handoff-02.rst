.. ============================================================================
.. handoff-02.rst    Hand-off views with shift and capture views
.. ============================================================================

Hand-off views with shift and capture views
===========================================

``make handoff`` was run on the final databases of top-24 and lane-20, the
databases that the top's sign-off run ending at 07:05 on 23 December judged
(SIGNOFF PASS roi_top): the merged GDS has the SHA-256 8f8ec9ca... of that
report. The flow now writes shift and capture views at the slow and fast
corners beside the functional ones, reads every view back, and compares them
with the top's sign-off reports in a second target.

The commands were the ones below, with ``DIR`` a folder of its own under
``build/``. ``HANDOFF`` came from the environment and the prerequisites were
marked old (``-o``), because ``HANDOFF=...`` on make's command line enters
the stage stamps (``NOT_STAGE_SETTINGS`` does not list it) and would have
rebuilt both levels from synthesis. ``HANDOFF`` is now among the settings
that the stamps leave out.

::

   HANDOFF=DIR make handoff \
     -o build/roi_top/eco/results/6_final.gds -o build/roi_lane/views/roi_lane.lef \
     -o build/roi_lane/views/roi_lane_slow.lib -o build/roi_lane/views/roi_lane_typ.lib \
     -o build/roi_lane/views/roi_lane_fast.lib -o build/roi_lane/eco_pins/results/6_final.gds \
     -o build/netsim/roi_lane_final.v -o build/netsim/roi_top_final.v
   HANDOFF=DIR make handoff-check

``make handoff`` passed in 2 minutes 5 seconds, on a machine that ran other
jobs beside it (handoff-01 took 40 seconds with three views). ``make
handoff-check`` took 4.8 seconds and failed on one item (section 4).
``tests/cases/clock_insertion.py --modes func shift`` on the netlists and
extraction of the same sign-off run gave the insertion and skew of top-24
again, the same in both modes:

::

   mode     corner  sinks insertion   skew    top  lanes 1 lane lane pins in lane
   func     slow    31821     4.456  0.422  0.271  0.312  0.239     0.075   1.921
   func     fast    31821     2.060  0.310  0.195  0.205  0.171     0.035   0.908

1. Changes
----------

The flow changed in four ways, all in ``flow/common/handoff_timing.tcl`` and
the hand-off part of the Makefile.

- Views of shift and capture mode at the slow and fast corners
  (``roi_top_shift_slow.lib`` and so on), each in an sta session of its own
  and a library of its own with the cell ``roi_top``. ``SHA256SUMS`` lists
  them, since it covers every file of the folder.
- Each view reads the extraction with sign-off's capacitance scaling (1.12
  slow, 1 typical, 0.88 fast) in its ``*C_UNIT`` line. Sign-off's own
  extraction of top-24 differs from the scaled copy only there and in the
  escaping of 10 net names.
- ``write_timing_model`` gave ``clk`` a ``max_clock_tree_path`` of the lanes'
  clock pins alone, below its ``min_clock_tree_path``. Both are now set to
  the figures of ``report_clock_latency -include_internal_latency`` without
  derates, and the session fails if the tool's own minimum differs from them.
- The constraints of each mode are written with ``::clock_tree_built`` set
  and the slow extraction read, so each external delay names its register
  at the mean arrival (``-reference_pin``), as sign-off reads them. The views'
  arcs did not change with it.

The effect on a few arcs of the functional views is given in the table below
(handoff-01 against this run).

======================================= ========== ========== ========== ==========
Arc                                     Slow,      Slow,      Fast,      Fast,
                                        before     after      before     after
======================================= ========== ========== ========== ==========
``ul_valid`` clock-to-output, 1 fF      5.631 ns   5.833 ns   2.700 ns   2.597 ns
``clk`` max clock tree path, rise       2.259 ns   4.169 ns   1.128 ns   1.994 ns
``clk`` min clock tree path, rise       3.695 ns   3.760 ns   1.647 ns   1.632 ns
``scan_in[0]`` input delay in shift     16 ns from 16 ns from --         --
                                        ``clk``    reference
======================================= ========== ========== ========== ==========

2. Views written
----------------

The timing views written are listed in the table below. The other files are
those of handoff-01, with the same sizes, and the constraints grew by the
reference pins.

=========================== ========= =============================================
File                        Bytes     Note
=========================== ========= =============================================
roi_top_slow.lib            494,142   functional, unchanged names
roi_top_typ.lib             494,141
roi_top_fast.lib            494,141
roi_top_shift_slow.lib      511,181   adds setup and hold at the 36 scan inputs
roi_top_shift_fast.lib      511,180
roi_top_capture_slow.lib    494,155   arcs equal to the functional view
roi_top_capture_fast.lib    494,154
roi_top_MODE.sdc            389,758   with reference pins; func, bist and tap
                            to        identical, capture differs in one case
                            391,060   analysis
=========================== ========= =============================================

The other checks of the target printed the same lines as in handoff-01
(``handoff_gds`` PASS for both GDS, 36 chains, ``tap_sequences: 4 patterns,
1006 tck periods, BIST status c0000``).

3. Read-back check
------------------

``flow/common/handoff_views.py`` reads each view in a fresh sta session with
only that view under a wrapper netlist made from the view's own pins, with
propagated clocks. It printed the lines below.

::

   mode     corner  clk min  clk max    setup     hold  out max  out min
   func     slow     3.760    4.237       --       --    7.087    4.692
   func     typ      2.391    2.853       --       --    4.585    3.061
   func     fast     1.632    2.040       --       --    3.136    2.118
   shift    slow     3.760    4.237   -0.486    2.929    7.087    4.692
   shift    fast     1.632    2.040   -0.118    1.449    3.136    2.118
   capture  slow     3.760    4.237       --       --    7.087    4.692
   capture  fast     1.632    2.040       --       --    3.136    2.118
   handoff_views: 7 views read back, 0 compared with sign-off

It was seen to fail on bad inputs, each in a folder of links to this run's
views with one file replaced:

- the slow shift view as the fast one: ``shift/fast: library at 1.08 V,
  125.0 C, not the fast corner`` and ``shift: 39 of 39 arcs not longer at
  slow than at fast``;
- the functional slow view as the shift one: ``shift/slow: setup arcs on 0 of
  36 scan inputs``;
- a shift view with the tool's own clock tree paths: ``shift/slow: clk rise
  insertion min 3.760 over max 2.351``;
- handoff-01's functional views: ``func/slow: clk rise insertion min 3.695
  over max 2.259``.

4. Comparison with sign-off
---------------------------

``make handoff-check`` puts each view under the wrapper again, with the
standard cells for the driving cells, and applies the constraints that
sign-off read (``timing/MODE/CORNER/sta.tsv``): clocks, uncertainty, driving
cells, loads and external delays, with the reference register's latency
added (its mean times 1.05 for max, 0.95 for min) and sign-off's derates,
which sta applies to the view's clock-to-output arcs. It compares the slack
at ``dl_valid``, ``ul_valid``, ``tdo`` and every ``scan_in`` and
``scan_out`` with sign-off's, and sign-off's register arrivals with the
view's clock tree paths. The results are summed up in the table below.

=========== ============== ============== ============= ============== =========
View        Rising-edge    Inputs, more   ``scan_out``  Sign-off's     ``ul_valid``
            outputs, most  slack in the   spread of     sinks inside   hold
            off            view (ns)      differences   clock paths
=========== ============== ============== ============= ============== =========
func slow   0.024 ns       0.215-0.237    0.001 ns      yes            +0.828 ns
func typ    0.018 ns       0.134-0.155    0.001 ns      yes            +0.579 ns
func fast   0.014 ns       0.092-0.108    0.001 ns      yes            +0.418 ns
shift slow  0.024 ns       0.123-0.306    0.001 ns      yes            +0.828 ns
shift fast  0.014 ns       0.052-0.142    0.001 ns      yes            +0.418 ns
capture     same as func   same as func   0.001 ns      yes            same as func
=========== ============== ============== ============= ============== =========

The outputs agree within the 25 ps of the check, which allows for sta's
underated driving cells (5% of 0.14 ns at ``tck``). The inputs show more slack
in the view for setup and hold alike, since ``write_timing_model`` leaves the
derates out (a view written with and without ``set_timing_derate`` was
byte-identical), and the check holds the two to within 50 ps of each other.
``scan_out`` counts from the falling edge, whose arrival at the reference
register sign-off's report does not give, so only the spread of the
differences over the 36 ports is judged. Their common offset was 0.111 ns
at the slow corner, about the step from the rising to the falling late
arrival at a register near the mean (0.103 ns in the hand-off session).

The check failed on ``ul_valid`` hold in every view:

::

   handoff_views: FAIL func/slow against sign-off: ul_valid min: slack 1.822 ns in the view, 0.994 ns in sign-off

``ul_valid`` has two paths, from ``u_uplink/output_valid`` (the earliest,
arriving at 4.858 ns) and through ``u_reset/rst_func`` (the latest, at
6.295 ns), in sta on the hand-off netlist and the scaled extraction at the
slow corner. The view's one arc is the latest. ``ul_data`` (bits 0, 31, 63,
within 13 ps) has one path. The miss stays in the check. The integration
notes send hold at ``ul_valid`` to the output budget.

The comparison was seen to fail on bad inputs: the slow shift view as the
fast one (52 failures, among them ``scan_in[0]: the view has 1.545 ns more
setup slack and -1.474 ns more hold slack than sign-off`` and ``clk: sign-off's
sinks 1.652 to 1.858 ns (mean 1.792) outside the view's clock tree paths 3.760
to 4.237 ns``), the sign-off reports of top-19, an earlier database
(``differences spread 0.045 ns, scan_out[25] to scan_out[27]`` and
``scan_in[16]: the view has 0.211 ns more setup slack and 0.151 ns more hold
slack``), and handoff-01's views, whose nominal extraction put ``ul_valid``
setup 0.213 ns and the ``scan_out`` spread 0.242 ns off at the slow corner.

5. Not done
-----------

- No view of the typical corner in the test modes, and none of bist or tap
  mode, whose constraints equal the functional ones.
- ``tdi`` and ``tms`` are read back but not compared, because their endpoints
  also take paths inside the TAP and sign-off lists each endpoint's worst path
  only. ``scan_out`` is compared by its spread only.
- ``scan_en`` is a constant in every mode, so no view or sign-off session
  times it.
- The flat insertion and skew at the typical corner were not run, since
  ``tests/cases/clock_insertion.py`` covers the slow and fast corners only.
