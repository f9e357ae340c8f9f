.. ============================================================================
.. lane-02.rst    Lane with the two-cycle sorter and eight windows
.. ============================================================================

lane-02: synthesis script and boundary registers
================================================

The lane was placed again with ``ROI_WINDOWS`` = 8 and a sorter whose insert
takes a capture, an evaluate and an apply cycle, once with ``ABC_AREA`` = 1
and once with the default ABC script. Both runs used the same floorplan
generator and read timing as in lane-01.

The sorter no longer appears among the failing paths. The results are given
in the table below.

===================== ============ ========== ========== ===========
Script                Logic cells  Setup WNS  Setup TNS  Failing
===================== ============ ========== ========== ===========
``ABC_AREA`` = 1      47,781       -0.719 ns  -152.5 ns  552
default               38,551       -0.809 ns  -1.3 ns    4
===================== ============ ========== ========== ===========

With ``ABC_AREA`` = 1 the worst paths started at the input port ``lane_id``,
which was compared with the table write's lane field without a register and
fanned out to every pending-table bit (531 endpoints). With the default script
the four failing endpoints were in the binner, from the lane's time-base
register near the south pins through the extension subtraction to the stored
word register, a trip of about 1.3 mm to the ingest band.

The default script was kept (20% fewer cells at the same area). The RTL
gained a register on ``lane_id`` and a second register stage on the time base
inside the lane, with the top sending the time base a cycle early so the lanes
still see it two cycles late. The two-cycle sorter halved the insert rate and
made heavy slices overflow in two bench runs, so it was replaced by a
pipelined sorter that keeps one insert per cycle with the compare registered.
