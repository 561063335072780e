.. ============================================================================
.. index.rst  Table of flow runs
.. ============================================================================

Runs
====

Each row is one flow run. Slack is at SS in the func mode with 5% derates and
28 ps setup uncertainty, with ideal clocks up to placement. Hold, overflow and
DRC are given only where the run reached the stage that measures them. The
record names the file in this folder that describes the run.

======================= ======= ================= ======== ========== ====== ======== ===== ============= ====================
run                     commit  stage reached     WNS ps   TNS ps     hold   overflow DRC   cell area um2 record
======================= ======= ================= ======== ========== ====== ======== ===== ============= ====================
lane, repair_design     26b4f37 placement         -254.1   -22,357    \      \        \     \             lane_place_repair
lane, repair_timing     26b4f37 placement         -3.0     -12.6      \      \        \     3,969         lane_place_repair
lane, SDFH copy         26b4f37 placement, scan   -5.5     -12.6      \      \        \     \             lane_place_repair
lane                    a933e45 placement         -3.7     -24.4      \      \        \     3,911         lane_place_repair
lane                    10930f9 placement         -4.3     -15.8      \      \        \     3,975         lane_place_repair
lane                    10930f9 clock tree        -30.3    -353.4     \      \        \     4,656         lane_cts
lane route trial        a849d70 GDS, decks pass   +5.6     0          -7.0   0        0     4,689         lane_route_trial
lane route, make        e0663fe GDS, decks pass   +5.6     0          -0.8   0        0     4,689         lane_route_trial
top, provisional lane   0174321 placement, failed +13.2    0          \      \        \     4,379         top_place_trial
top, lane placed views  8893e60 placement         -2,409   -2,250,841 \      \        \     4,476         top_place_trial
top, lane tree views    10930f9 placement         -44.9    -621.9     \      \        \     4,297         top_place_trial
top IR, lane tree views 10930f9 placement         \        \          \      \        \     \             top_ir
lane second build       fef7a99 GDS, ECO          +0.5     0          +6.9   0        0     4,699         lane_eco
lane sign-off           fef7a99 SIGNOFF PASS      +0.5     0          +8.0   0        0     4,699         lane_signoff
top, first lane views   e957e21 clock tree, GRT   -134.1   \          +2.6   144,529  \     5,536         top_backend_trial
top, signed-off lane    e957e21 GRT probe         \        \          \      20,967   \     \             top_backend_trial
IR, both workloads      fafef06 lane, top, flat   \        \          \      \        \     \             ir_workloads
top sign-off, unrouted  e957e21 SIGNOFF FAIL      \        \          \      \        \     \             top_signoff_trial
shift simulation        112fd1f scan, both levels \        \          \      \        \     \             shift_sim
top GRT probes          b980b4e placement, GRT    \        \          \      3,906    \     \             top_global_route
top, regional muxes     89b1c34 clock tree        +1.1     0          +6.7   \        \     5,486         top_global_route
top GRT stage           ce28444 GRT               -71.6    -1,983     -79.7  3        \     5,478         top_global_route
top route of ce28444    ce28444 route, stopped    \        \          \      3        191   \             top_route
top GRT stage           261eaa6 GRT               -36.0    -884       -35.0  0        \     5,447         top_route
top detailed route      261eaa6 route, extracted  -93.8    -7,383     -41.0  0        0     5,447         top_route
lane rebuild, ECO       90818ad GDS, ECO          -1.8     -1.9       +4.8   0        0     \             lane_eco
lane rebuild, sign-off  0b7fa23 SIGNOFF PASS      +3.1     0          +8.1   0        0     4,702         lane_eco
top GRT stage           62c4e30 GRT               -45.1    -2,350     -35.1  0        \     5,442         top_eco
top detailed route      62c4e30 route, extracted  -96.9    -9,317     -52.1  0        0     5,442         top_eco
lane, ECO 5 ps margin   42c3b3c SIGNOFF FAIL      -4.5     -6.0       +8.0   0        0     4,703         lane_eco
lane, ECO 12 ps setup   589a130 SIGNOFF FAIL      -2.0     -2.0       +8.0   0        0     4,703         lane_eco
lane, hold margin too   04dce42 SIGNOFF PASS      +3.3     0          +8.0   0        0     4,703         lane_eco
top GRT, no M6 cut      \       GRT, stopped      \        \          \      62       \     \             top_closure
top GRT stage           589a130 GRT               -27.3    -871       -39.3  0        \     5,449         top_closure
top detailed route      589a130 route, extracted  -77.1    -7,973     -62.1  0        0     5,449         top_closure
top func ECO, twice     0017425 ECO, stopped      \        \          \      0        \     \             top_closure
top sign-off, no ECO    04dce42 SIGNOFF FAIL      -77.1    -7,973     -81.7  0        0     5,449         top_closure
top GRT stage           ef25070 GRT               -11.4    -99.5      -24.3  0        \     5,443         top_eco_route
top detailed route      ef25070 route             \        \          \      0        0     \             top_eco_route
top ECO, whole route    ef25070 ECO route         -204.0   -3,955.5   -8.2   0        0     \             top_eco_route
top ECO, whole route    6db6f20 ECO route         -118.6   -1,314.0   -4.5   0        0     \             top_eco_route
top sign-off, ECO route 6db6f20 SIGNOFF OPEN      -73.4    \          -22.6  0        0     5,875         top_eco_route
top recover ECO (A)     65c915a ECO route         -53.2    \          +2.1   0        0     \             top_eco_recover
top sign-off (A)        65c915a SIGNOFF OPEN      -19.5    \          -17.4  0        0     \             top_eco_recover
top port buffers (B)    1502a0f GRT               -82.9    -965.8     -62.1  0        \     \             top_eco_recover
top port buffers (B)    1502a0f ECO route         -53.5    \          -6.4   0        0     \             top_eco_recover
top tree fixes          ba6d89a GRT               -137.0   -2,651.1   -34.8  0        \     \             top_tree_rebuild
top tree fixes          ba6d89a route             -156.8   -12,576.4  -40.3  0        0     \             top_tree_rebuild
top tree fixes ECO      c42b4ad recover estimate  +0.4     0          \      \        \     \             top_tree_rebuild
top tree fixes ECO      7adfcf5 ECO route, repair -67.2    \          -9.5   0        0     \             top_tree_rebuild
top sign-off, rebuild   4956aa3 SIGNOFF OPEN      -32.4    -404.7     -20.1  0        0     6,017         top_tree_rebuild
top route, new session  46fa657 route probe       \        \          \      \        0     \             top_post_eco
top post-route ECO      29caec1 SIGNOFF FAIL      -1.0     -1.0       +0.1   0        0     6,024         top_post_eco
top post-route ECO, 2x  dd4dc67 SIGNOFF OPEN      +5.1     0          +0.1   0        0     6,025         top_post_eco
top clock ECO, 1st      \       sign-off stopped  \        \          -4.0   0        0     \             top_clock_eco
top clock ECO, 2nd      \       SIGNOFF FAIL      +5.1     0          -0.03  0        0     6,025         top_clock_eco
top clock ECO, 3rd      7e878c9 SIGNOFF OPEN      +5.1     0          +1.6   0        0     6,027         top_clock_eco
top trunk on M5-M7      \       route probe       \        \          \      \        0     \             top_clock_eco
top root (A)            \       GRT               -19.8    -796.2     \      0        \     \             top_root_rebuild
top root (B)            \       GRT               \        \          \      0        \     \             top_root_rebuild
top root (C)            3a4c163 GRT, route failed -14.5    -119.0     \      0        \     \             top_root_rebuild
top root (D)            def77b9 GRT               -1.7     -1.7       -41.7  0        \     \             top_root_rebuild
top root (D)            def77b9 route             \        \          \      \        0     \             top_root_rebuild
top root (D) ECO        bf0e3e8 recover estimate  +0.8     0          \      \        \     \             top_root_rebuild
top root (D) ECO        bf0e3e8 ECO route, repair \        \          \      \        0     \             top_root_rebuild
top root (D) final      bf0e3e8 final, clock chk  \        \          \      \        0     \             top_root_rebuild
top root (D) sign-off   4073437 SIGNOFF FAIL      +6.6     0          +5.2   0        0     6,006         top_root_rebuild
top root (D) slew ECO   f4d0e5d SIGNOFF OPEN      +6.4     0          +4.2   0        0     6,006         top_root_rebuild
lane tree probes        \       clock tree, GRT   -18.0    -165.3     +5.1   0        \     \             lane_tree
lane tree rebuild       553ac14 GDS, final        +13.6    0          +8.1   0        0     4,620         lane_tree
lane, encoding kept     0ee88a0 GDS, final        -0.1     -0.1       +8.1   0        0     \             lane_tree
lane ECO margin 16      4299ef1 ECO, GRT stopped  \        \          \      \        \     \             lane_tree
lane threshold pass     37f6f74 GDS, final        +4.4     0          +8.1   0        0     \             lane_tree
top clock on M6-M7      b73015d GRT               -10.9    -181.1     \      0        \     \             lane_tree
top clock on M6-M7      b73015d route             -111.6   -8,560.4   \      \        0     \             lane_tree
top ECO DRC, 3 mends    30a8823 ECO DRC failed    \        \          \      \        2     \             lane_tree
lane, restart repairs   461c718 SIGNOFF PASS      +13.1    0          +7.2   0        0     4,651         restart_repairs
top on lane of 461c718  f1d6834 GRT               -21.7    -1,209.8   \      0        \     5,480         restart_repairs
top on lane of 461c718  f1d6834 route             \        \          \      \        0     \             restart_repairs
top on lane of 461c718  a6181f3 ECO func          +26.5    0          \      \        \     5,804         restart_repairs
top on lane of 461c718  5aaf068 ECO route, DRC    \        \          \      \        1, 0  \             restart_repairs
top on lane of 461c718  5aaf068 threshold pass    +8.0     0          +5.1   \        \     \             restart_repairs
top on lane of 461c718  b187e83 post-route ECO    \        \          \      \        0     \             restart_repairs
top on lane of 461c718  55fe60f SIGNOFF FAIL      -1.3     -1.3       -21.5  \        \     \             restart_repairs
top on lane of 461c718  ed3a778 post-route ECO    \        \          \      \        0     \             restart_repairs
top on lane of 461c718  ed3a778 SIGNOFF FAIL      +7.5     0          +6.1   \        0     6,075         restart_repairs
top on lane of 461c718  910632e port skew ECO     \        \          \      \        0     \             restart_repairs
top on lane of 461c718  910632e SIGNOFF OPEN      +7.6     0          +6.1   \        0     6,078         restart_repairs
top on lane of 461c718  07133f5 SIGNOFF OPEN      +7.6     0          +6.1   \        0     6,078         restart_repairs
lane, empty build       d216995 SIGNOFF PASS      +13.1    0          +7.2   0        0     4,651         restart_repairs
top, empty build        d216995 SIGNOFF FAIL      +6.2     0          -2.3   \        0     6,085         restart_repairs
lane, empty build       76a494b SIGNOFF PASS      +13.1    0          +7.2   0        0     4,651         restart_repairs
top, empty build        76a494b SIGNOFF OPEN      +6.2     0          +2.8   \        0     6,085         restart_repairs
======================= ======= ================= ======== ========== ====== ======== ===== ============= ====================
