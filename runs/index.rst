.. ============================================================================
.. index.rst : table of implementation runs
.. ============================================================================

=================
Amalfi-DCX runs
=================

Each run that decided something is listed below with its record. Slack is at
the slow corner for setup and the fast corner for hold, in ps. Overflow is
global-route overflow and DRC the router's violation count.

.. table:: Runs

   ====  ==========  =====================  =====  ======  =====  ========  ===  ==========  ===========================
   Run   Level       Stage reached          WNS    TNS     Hold   Overflow  DRC  Area um2    Record
   ====  ==========  =====================  =====  ======  =====  ========  ===  ==========  ===========================
   01    both        synthesis              n/a    n/a     n/a    n/a       n/a  2,647 head  01_trial_synthesis.rst
   02a   top         placement, failed      n/a    n/a     n/a    n/a       n/a  n/a         02_placement.rst
   02b   dcx_head    placement              +80.8  0       -10.8  0         n/a  2,860.3     02_placement.rst
   02c   amalfi_dcx  placement              +15.1  0       -27.2  0         n/a  2,920.7     02_placement.rst
   02d   amalfi_dcx  trial global route     -68.9  -1,026  n/a    0         n/a  2,920.7     02_placement.rst
   03a   dcx_head    clock tree             +36.2  0       +4.6   n/a       n/a  3,275.2     03_clock_tree_and_route.rst
   03b   dcx_head    detailed route         +26.8  0       -4.1   0         0    3,284.5     03_clock_tree_and_route.rst
   03c   dcx_head    ECO and GDS            +26.4  0       +1.4   0         0    3,298.3     03_clock_tree_and_route.rst
   03d   amalfi_dcx  clock tree, rerun      -93.1  -486    +2.4   n/a       n/a  4,075.5     03_clock_tree_and_route.rst
   03e   amalfi_dcx  global route, rerun    -74.6  -429    -41.3  0         n/a  4,075.5     03_clock_tree_and_route.rst
   04a   dcx_head    whole sign-off         pass   0       +2.9   0         0    3,298.3     04_head_signoff.rst
   04b   dcx_head    rebuilt, sign-off      pass   0       +1.9   0         0    3,282.7     04_head_signoff.rst
   05a   dcx_head    whole sign-off pass    pass   0       +1.8   0         0    3,281.7     05_both_levels.rst
   05b   amalfi_dcx  first route, failed    -55.2  -64     -20.2  0         0    4,048.5     05_both_levels.rst
   05c   amalfi_dcx  second route           -12.3  -12     +3.0   0         0    3,871.9     05_both_levels.rst
   06a   dcx_head    whole sign-off pass    pass   0       +7.2   0         0    3,357.1     06_closure.rst
   06b   amalfi_dcx  tree stage, stopped    -321   -4,975  n/a    n/a       n/a  3,718.9     06_closure.rst
   06c   amalfi_dcx  grt repair, stopped    -410   -4,788  -176   n/a       n/a  3,650.6     06_closure.rst
   06d   amalfi_dcx  tree stage, rerun      -62.8  -356    +4.6   n/a       n/a  3,643.0     06_closure.rst
   06e   amalfi_dcx  routed, ECO, GDS       -11.3  -35     -15.2  0         0    3,677.3     06_closure.rst
   07a   dcx_head    empty folder, pass     pass   0       +7.2   0         0    3,357.1     07_release.rst
   07b   dcx_head    ECO saved, failed      +11.0  0       +5.4   0         0    3,357.1     07_release.rst
   07c   amalfi_dcx  bump phase trials      n/a    n/a     n/a    n/a       n/a  3,677.3     07_release.rst
   07d   amalfi_dcx  routed, ECO, GDS       +23.4  0       +5.0   0         0    3,663.0     07_release.rst
   07e   amalfi_dcx  release sign-off       pass   0       +2.3   0         0    3,665.5     07_release.rst
   08a   amalfi_dcx  gates in series,       -41.1  -273    -11.1  n/a       n/a  3,724.2     08_plane_gates.rst
                     stopped                
   08b   amalfi_dcx  plane gates, GDS       +6.1   0       +5.1   0         0    3,664.2     08_plane_gates.rst
   08c   dcx_head    empty folder, pass     pass   0       +7.9   0         0    3,357.0     08_plane_gates.rst
   08c   amalfi_dcx  empty folder, failed   +26.3  0       +5.1   0         0    3,627.5     08_plane_gates.rst
   08d   amalfi_dcx  tree stage only        +3.9   0       +7.0   n/a       n/a  3,631.8     08_plane_gates.rst
   08e   dcx_head    tree stage, repeat     +4.9   0       +7.7   n/a       n/a  3,346.8     08_plane_gates.rst
   09a   amalfi_dcx  tree stage, stopped    n/a    n/a     n/a    n/a       n/a  n/a         09_delay_cells.rst
   09b   amalfi_dcx  tree stage, stopped    n/a    n/a     n/a    n/a       n/a  n/a         09_delay_cells.rst
   09c   amalfi_dcx  tree stage             +7.7   0       +5.4   n/a       n/a  3,672.5     09_delay_cells.rst
   09d   amalfi_dcx  tree stage, stopped    n/a    n/a     n/a    n/a       n/a  n/a         09_delay_cells.rst
   09e   amalfi_dcx  global route           -48.3  -359    +1.3   0         n/a  3,664.8     09_delay_cells.rst
   09f   amalfi_dcx  tree stage, stopped    n/a    n/a     n/a    n/a       n/a  n/a         09_delay_cells.rst
   09g   dcx_head    tree stage             +4.9   0       +8.7   n/a       n/a  3,316.7     09_delay_cells.rst
   09h   amalfi_dcx  ECO, two rounds        +31.0  0       +4.0   0         n/a  n/a         09_delay_cells.rst
   09i   dcx_head    empty folder, pass     pass   0       +6.5   0         0    3,327.1     09_delay_cells.rst
   09i   amalfi_dcx  cut off in tree        n/a    n/a     n/a    n/a       n/a  n/a         09_delay_cells.rst
   09j   dcx_head    empty folder, pass     pass   0       +7.1   0         0    3,327.2     09_delay_cells.rst
   09j   amalfi_dcx  ECO, stopped           +38.6  0       +5.4   0         n/a  3,678.6     09_delay_cells.rst
   09jt  amalfi_dcx  tree stage, rule       -21.1  -76     +5.8   n/a       n/a  3,650.4     09_delay_cells.rst
   09k   dcx_head    empty folder, pass     pass   0       +7.1   0         0    3,327.2     09_delay_cells.rst
   09k   amalfi_dcx  empty folder, failed   +37.4  0       +5.0   0         0    3,679.0     09_delay_cells.rst
   09l   amalfi_dcx  ECO trial round        +38.7  0       +5.4   0         n/a  3,680.1     09_delay_cells.rst
   09m   amalfi_dcx  ECO, two rounds        +37.4  0       -5.2   0         n/a  3,676.5     09_delay_cells.rst
   10a   amalfi_dcx  ring feed, stopped     +35.9  0       +5.2   0         n/a  3,680.4     10_rebuild.rst
   10    dcx_head    empty folder, pass     pass   0       +6.7   0         0    3,327.2     10_rebuild.rst
   10    amalfi_dcx  empty folder, pass     +8.5   0       +5.5   0         0    3,677.3     10_rebuild.rst
   10b   amalfi_dcx  ring feed, stopped     +36.2  0       -4.5   0         0    3,692.5     10_rebuild.rst
   11    dcx_head    empty folder, failed   +19.3  0       +7.3   0         0    3,411.2     11_slot_path.rst
   11    amalfi_dcx  empty folder, failed   +38.4  0       +3.5   0         0    3,738.5     11_slot_path.rst
   12    dcx_head    empty folder, pass     pass   0       +6.6   0         0    3,411.5     11_slot_path.rst
   12    amalfi_dcx  empty folder, failed   +29.5  0       +3.9   0         0    3,703.9     11_slot_path.rst
   13    amalfi_dcx  ECO on run 12, pass    +28.1  0       +5.1   0         0    3,704.2     11_slot_path.rst
   14    dcx_head    empty folder, failed   +11.0  0       +4.8   0         0    3,436.9     14_read_issue.rst
   14h   dcx_head    ECO, two rounds        +11.3  0       +8.1   0         n/a  3,438.0     14_read_issue.rst
   15    dcx_head    empty folder, failed   +11.8  0       +7.9   0         0    3,437.9     14_read_issue.rst
   15    amalfi_dcx  empty folder, levels   +21.5  0       +5.1   0         0    3,717.1     14_read_issue.rst
   16    dcx_head    empty folder, pass     pass   0       +8.1   0         0    3,437.5     14_read_issue.rst
   16    amalfi_dcx  empty folder, pass     +9.2   0       +5.0   0         0    3,727.6     14_read_issue.rst
   ====  ==========  =====================  =====  ======  =====  ========  ===  ==========  ===========================
