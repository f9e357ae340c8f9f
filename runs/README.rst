.. ============================================================================
.. README.rst    Table of implementation runs
.. ============================================================================

Pantino-ROI runs
================

1. Runs
-------

Each run that decided something has a record of its own in this folder. The
table below gives the main figures of every run. Setup and hold are at the
slow corner with 5% derates and 0.26 ns of setup uncertainty, read with an
ideal clock before the tree and a propagated clock after it. Overflow is the
global-route estimate. Area is the standard-cell area.

========= ======= ============================== ============ ========= ============== ========== ===== ==========
Run       Level   Stage reached                  Setup WNS    TNS       Hold WNS       Overflow   DRC   Area
========= ======= ============================== ============ ========= ============== ========== ===== ==========
lane-01   lane    detailed placement             -0.99 ns     -610.9 ns not repaired   7,931      --    1.036 mm2
lane-02   lane    detailed placement             -0.809 ns    -1.3 ns   not repaired   --         --    0.912 mm2
lane-03   lane    clock tree and repair          +0.071 ns    0         +0.028 ns      8,280 (a)  --    1.026 mm2
lane-04   lane    detailed placement             +0.332 ns    0         -0.622 ns (b)  --         --    0.940 mm2
lane-05   lane    global route after the tree    --           --        --             7,532      --    --
top-01    top     detailed placement             -0.42 ns     -1.37 ns  -0.75 ns (b)   ~20,000    --    see record
top-02    top     global route estimate          -0.244 ns    -1.2 ns   -0.74 ns (b)   0          --    0.309 mm2
========= ======= ============================== ============ ========= ============== ========== ===== ==========

(a) before the tree. (b) before hold repair. No run has reached routing, so
no DRC count exists.
