run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,date
trial-place-1,edu_quad,global placement,0.599,0.000,-0.352,,,335905,0b6ada1,2026-12-22
trial-place-1,edu_top,global placement,0.258,0.000,-0.692,,,526370,0b6ada1,2026-12-22
quad-route-1,edu_quad,detailed route,0.769,0.000,0.056,0,0,353362,5b23860,2026-12-22
top-route-1,edu_top,detailed route,0.236,0.000,0.099,5,0,564077,997195e,2026-12-23
signoff-1,edu_quad,sign-off (PASS),0.769,0.000,0.056,0,0,354341,bc4dac9,2026-12-23
signoff-1,edu_top,sign-off (PASS),0.236,0.000,0.099,5,0,571763,3f44036,2026-12-23
quad-route-2,edu_quad,detailed route,0.724,0.000,0.031,0,0,354472,d89e97d,2026-12-23
top-route-2,edu_top,detailed route,0.407,0.000,0.092,0,0,563578,ea03631,2026-12-23
signoff-2,edu_quad,sign-off (PASS),0.762,0.000,0.072,0,0,359213,cb24b87,2026-12-23
signoff-2,edu_top,sign-off (PASS),0.381,0.000,0.113,0,0,567951,cb24b87,2026-12-23
eco-1,edu_top_eco1,ECO and sign-off (PASS),0.381,0.000,0.112,0,0,568199,09553e4,2026-12-23
signoff-3,edu_quad,sign-off (PASS) from a clean checkout,0.762,0.000,0.072,0,0,359213,5b99519,2026-12-23
signoff-3,edu_top,sign-off (PASS) from a clean checkout,0.381,0.000,0.113,0,0,567951,5b99519,2026-12-23
signoff-3,edu_top_eco1,sign-off (PASS) from a clean checkout,0.381,0.000,0.112,0,0,568199,5b99519,2026-12-23
trial-place-2,edu_quad_compact,global placement and trial global route,0.776,0.000,-0.354,0,,336542,17bbebb,2026-12-23
trial-place-3,edu_top_compact,global placement and trial global route,0.916,0.000,-0.697,0,,523487,17bbebb,2026-12-23
signoff-4,edu_quad,sign-off (PASS) from a clean checkout,0.762,0.000,0.072,0,0,359213,fb68a1e,2026-12-23
signoff-4,edu_top,sign-off (PASS) from a clean checkout,0.381,0.000,0.113,0,0,567951,fb68a1e,2026-12-23
signoff-4,edu_top_eco1,sign-off (PASS) from a clean checkout,0.381,0.000,0.112,0,0,568199,fb68a1e,2026-12-23
signoff-4,edu_quad_compact,sign-off (PASS) from a clean checkout,0.632,0.000,0.089,0,0,354906,fb68a1e,2026-12-23
signoff-4,edu_top_compact,sign-off (PASS) from a clean checkout,0.241,0.000,0.095,0,0,569204,fb68a1e,2026-12-23
drain-margin-1,edu_top_compact,flat timing of release 2.0,0.049,0.000,0.079,0,0,561535,f410aee,2026-12-23
drain-margin-1,edu_top_compact,flat timing of release 2.0 with the drain output margin and undershoot,0.261,0.000,0.079,0,0,561441,f410aee,2026-12-23
drain-margin-1,edu_top_compact,flat timing with spares (one track over allowed),0.184,0.000,0.091,1,0,572421,a20a27a,2026-12-23
drain-margin-1,edu_top_compact,flat timing with spares and the drain output margin and undershoot (one track over allowed),0.266,0.000,0.091,1,0,572365,a4896bf,2026-12-23
spares-1,edu_quad_compact,placement with spares,0.490,0.000,-0.357,,,343607,ba1de49,2026-12-23
spares-1,edu_top_compact,placement with spares,0.231,0.000,-0.690,,,536128,ba1de49,2026-12-23
compact-route-2,edu_quad_compact,detailed route,0.802,0.000,0.126,0,0,362058,47710cd,2026-12-23
compact-route-2,edu_top_compact,detailed route,0.324,0.000,0.113,0,0,575343,47710cd,2026-12-23
compact-route-3,edu_quad_compact,whole sign-off run,0.774,0.000,0.095,0,0,363030,55fd3a2,2026-12-23
compact-route-3,edu_top_compact,whole sign-off run (electrical failed),0.459,0.000,0.097,0,0,583120,55fd3a2,2026-12-23
compact-route-3,edu_top_compact,route stage with constant trees sized,0.407,0.000,0.113,0,0,575459,431c5d2,2026-12-23
signoff-5,edu_quad,sign-off (PASS) from a clean checkout,0.762,0.000,0.072,0,0,359213,431c5d2,2026-12-23
signoff-5,edu_top,sign-off (PASS) from a clean checkout,0.381,0.000,0.113,0,0,567951,431c5d2,2026-12-23
signoff-5,edu_top_eco1,sign-off (PASS) from a clean checkout,0.381,0.000,0.112,0,0,568199,431c5d2,2026-12-23
signoff-5,edu_quad_compact,sign-off (PASS) from a clean checkout,0.774,0.000,0.095,0,0,363032,431c5d2,2026-12-23
signoff-5,edu_top_compact,sign-off (PASS) from a clean checkout,0.460,0.000,0.097,0,0,583134,431c5d2,2026-12-23
eco-2,edu_top_compact_eco2,metal-only change on the routed 2.1 top (flow extraction),0.407,0.000,0.113,0,0,575459,2f5a011,2026-12-24
signoff-6,edu_quad,sign-off (PASS) from a clean checkout,0.762,0.000,0.072,0,0,359213,e6a7447,2026-12-24
signoff-6,edu_top,sign-off (PASS) from a clean checkout,0.381,0.000,0.113,0,0,567951,e6a7447,2026-12-24
signoff-6,edu_top_eco1,sign-off (PASS) from a clean checkout,0.381,0.000,0.112,0,0,568199,e6a7447,2026-12-24
signoff-6,edu_quad_compact,sign-off (PASS) from a clean checkout,0.774,0.000,0.095,0,0,363032,e6a7447,2026-12-24
signoff-6,edu_top_compact,sign-off (PASS) from a clean checkout,0.460,0.000,0.097,0,0,583134,e6a7447,2026-12-24
signoff-6,edu_top_compact_eco2,sign-off (PASS) from a clean checkout,0.460,0.000,0.097,0,0,583134,e6a7447,2026-12-24
layout-lp-1,edu_quad_lp,detailed route on release 2.2's netlist (release 2.1's layout),0.802,0.000,0.126,0,0,362058,ebfe576,2026-12-24
layout-lp-1,edu_top_lp,sign-off slack and clocks on release 2.2's netlists after the root delay trim,0.463,0.000,0.097,0,0,569578,c848db1,2026-12-24
layout-lp-1,edu_quad_lp,sign-off power slack clocks and electrical on the RTL power changes,0.702,0.000,0.065,0,0,360672,cb3e95f,2026-12-24
layout-lp-1,edu_top_lp,sign-off power slack clocks and electrical on the RTL power changes,0.483,0.000,0.096,0,0,560383,cb3e95f,2026-12-24
signoff-7,edu_quad_lp,sign-off (PASS) from a clean checkout,0.702,0.000,0.065,0,0,361646,365f6af,2026-12-24
signoff-7,edu_top_lp,sign-off (PASS) from a clean checkout,0.483,0.000,0.096,0,0,569070,365f6af,2026-12-24
speed-analysis-1,edu_quad_lp,timing of release 3.0 at 7.407 ns,-0.117,-14.471,0.065,0,0,361646,71c89fb,2026-12-24
speed-analysis-1,edu_top_lp,timing of release 3.0 at 7.407 ns on the partition views,-0.505,-22.841,0.082,0,0,569070,71c89fb,2026-12-24
speed-analysis-1,edu_top_lp,flat timing of release 3.0 at 7.407 ns,-0.618,-89.163,0.065,0,0,569070,71c89fb,2026-12-24
read-offset-1,edu_quad_hs,sign-off timing without the read offset,-0.122,-14.030,0.083,0,0,362414,9e97321,2026-12-24
read-offset-1,edu_quad_hs,sign-off timing with the read offset,0.294,0.000,0.099,0,0,362011,9e97321,2026-12-24
signoff-8,edu_quad_hs,sign-off of release 4.0 clean run,0.294,0.000,0.099,0,0,362985,eb4f851,2026-12-24
signoff-8,edu_top_hs,sign-off of release 4.0 clean run,0.090,0.000,0.054,0,0,580089,eb4f851,2026-12-24
signoff-8,edu_top_hs,flat timing of release 4.0 clean run,-0.308,-11.312,-0.017,0,0,580089,eb4f851,2026-12-24
path-terms-1,edu_top_hs,flat timing of release 4.0's layouts with the resolved reference,0.090,0.000,0.054,,,580089,bdcc4de,2026-12-24
signoff-9,edu_quad_hs,sign-off of release 4.1 clean run,0.294,0.000,0.099,0,0,362985,1d89843,2026-12-24
signoff-9,edu_top_hs,sign-off of release 4.1 clean run,0.112,0.000,0.042,0,0,577562,1d89843,2026-12-24
signoff-9,edu_top_hs,flat timing of release 4.1 clean run,0.114,0.000,0.042,0,0,577562,1d89843,2026-12-24
area-analysis-1,edu_quad_hs,analysis of release 4.1's routed partition and top before the area recovery,0.294,0.000,,0,,362985,5335b1f,2026-12-25
layout-dense-1,edu_quad_dense,route stage at density 0.65 and Metal3 0.5,,,,4,,,22a813e,2026-12-25
layout-dense-1,edu_quad_dense,route stage at density 0.60 and Metal3 0.5,,,,4,,,22a813e,2026-12-25
layout-dense-1,edu_quad_dense,route stage at density 0.60 and Metal3 0.4,0.298,0.000,0.133,0,0,361454,d2bb34f,2026-12-25
layout-dense-1,edu_quad_dense,first sign-off before the fixed overflow reading,0.294,0.000,0.109,0,0,362428,22a813e,2026-12-25
layout-dense-1,edu_top_dense,first sign-off before the fixed overflow reading,0.108,0.000,0.073,0,0,582125,22a813e,2026-12-25
layout-dense-1,edu_quad_dense,route stage with the router's count after the constant trees,,,,128,,,d2bb34f,2026-12-25
layout-dense-1,edu_quad_dense,route stage with the SRAM column a halo east and Metal3 0.4,,,,1,,,2d1930d,2026-12-25
layout-dense-1,edu_quad_dense,sign-off of the final partition in the working build,0.296,0.000,0.112,0,0,363350,04d88dd,2026-12-25
layout-dense-1,edu_top_dense,route stage with Metal2 0.45 in the spine,,,,1,,,2d1930d,2026-12-25
layout-dense-1,edu_top_dense,sign-off of the final top in the working build,0.166,0.000,0.045,0,0,577380,04d88dd,2026-12-25
signoff-10,edu_quad_dense,sign-off of release 5.0 clean run,0.296,0.000,0.112,0,0,363350,04d88dd,2026-12-25
signoff-10,edu_top_dense,sign-off of release 5.0 clean run,0.166,0.000,0.045,0,0,577380,04d88dd,2026-12-25
signoff-10,edu_top_dense,flat timing of release 5.0 clean run,0.166,0.000,0.046,0,0,577380,04d88dd,2026-12-25
layout-dense-2,edu_top_dense,sign-off of release 5.1 first layout (RTL 1a7bb83),0.155,0.000,0.046,0,0,588753,06b3329,2026-12-25
signoff-11,edu_quad_dense,sign-off of release 5.1 clean run,0.296,0.000,0.112,0,0,363350,7b0a41d,2026-12-25
signoff-11,edu_top_dense,sign-off of release 5.1 clean run,0.169,0.000,0.048,0,0,594321,7b0a41d,2026-12-25
signoff-11,edu_top_dense,flat timing of release 5.1 clean run,0.169,0.000,0.048,0,0,594321,7b0a41d,2026-12-25
