.. ============================================================================
.. release-01.rst    Release bars on the signed-off build of both levels
.. ============================================================================

Release bars on lane-20 and top-24
==================================

``signoff run --release`` was run on both levels at commit 6699bf1, on the
build that ``runs/make-signoff-04.rst`` and the ECO rebuild of 4466842 left
(lane-20 and top-24), each at 7 threads with its own output folder. Both
pass, as the table shows.

=========== ===================================== ================================
Level       Verdict                               Checks
=========== ===================================== ================================
roi_lane    SIGNOFF PASS roi_lane                 29 passed; frozen, rebuilt,
                                                  levels, goals and faults not
                                                  applicable
roi_top     SIGNOFF PASS roi_top                  31 passed; frozen, rebuilt and
                                                  faults not applicable
=========== ===================================== ================================

The figures equal those of the sign-off runs in every printed digit (lane:
setup +0.087474 ns, hold +0.028761 ns, 87.962 mW; top: setup +0.1613 ns,
hold +0.060479 ns, 395.23 mW).

Notes that the release run printed and that bear on the result:

- drc: the kit's extra rules were not run, as at every release of over
  10,000 cells, and density was not checked.
- equiv (top): not a full proof, since 50 of 11,388 compare points (among
  them ``u_uplink.header_part[0]``) rest on 20,000 random cycles.
- rtl (lane): not a full proof, since 121 of 22,744 compare points (among
  them ``u_binner.write_word[0]``) rest on 20,000 random cycles.
- antenna (top): the inputs of ``roi_lane`` are not judged, for want of
  antenna areas in the lane's abstract.
- mutants (top): three control mutants survive (95, 96 and 99, in
  ``lane_out``, ``lane_binner`` and ``march_cminus``), so 85% of the control
  mutants are caught against the bar of 70%.

Sign-off after the model rewrite
--------------------------------

After the SRAM simulation models were rewritten around one shared array
model (commit 91772b9), ``make signoff-lane`` and ``make signoff-top`` were
run again on the same build at 7 threads. Both read SIGNOFF PASS (28 and 30
checks) with the same figures, and ``runs/signoff.csv`` did not change.
