run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,diodes
place_01,2a18b2b-dirty,3_4_place_resized,-12.873,-1063.706,-0.224,,,758595,53508,
place_03,2a18b2b-dirty,3_place,,,,,,,,
place_04,0fd69fd,3_place,-0.998,-3.318,-0.169,,,786543,62155,
place_05,0fd69fd,3_place,-0.522,-1.479,-0.171,,,786802,62163,
place_06,e08abd7,3_place,-0.107,-0.221,-0.167,,,789665,62136,
cts_01,f423dfc-dirty,4_cts_run1,-0.19,-0.38,0.04,,,,,
cts_05,527cab6-dirty,4_cts_run5,-0.19,-0.32,0.00,,,,,
grt_09,90a5452,5_1_grt,-1.12,-101.41,-0.03,14,,,,
route_01,90a5452,5_route,,,,,20,,,
signoff_01,90a5452,6_final,-0.949,-60.66,-0.042,,15,863302,74195,
place_07,24fb39a,3_place,-0.084,-0.244,,,,,,
cts_02,24fb39a,4_cts,-0.55,-1.20,0.05,,,,,
grt_11,dd49d60,5_1_grt,,,,31,,,,
grt_12,dd49d60,5_1_grt,,,,31,,,,
place_08,bc3f373,3_place,-0.206,-0.237,0.018,,,,,
grt_13,bc3f373,5_1_grt,-0.30,-5.87,-0.06,0,,,,
route_02,bc3f373,5_route,,,,,28,,,
signoff_02,4a79051,6_final,-3.848,-121.4,-1.089,0,,2877125,75942,7976
release_01,82d568c,6_final,-3.848,-121.4,-1.089,0,,2877125,75942,7976
grt_14,2cf4bd3,5_1_grt,-0.30,-5.87,-0.06,0,,,,
route_03,2cf4bd3,5_route,,,,,152,,,
place_09,7cd0cd1,3_place,,,,,,,,
grt_15,b35ddb5,5_1_grt,-0.51,-11.21,0.05,0,,,,
route_04,b35ddb5,5_route,,,,,219,,,
grt_16,14a7b2f,5_1_grt,-3.52,-91.35,-0.57,2,,,,
grt_17,8ee59da,5_1_grt,-3.52,-91.35,-0.57,0,,,,7586
route_05,f58d7a0,5_route,,,,,5,,,8480
signoff_03,6f36362,6_final,-7.141,-6738,-0.196,0,5,2887331,77314,8480
eco_02,6f36362,5_eco,,,,,,,,
eco_03,f4a9fbb,5_eco,-2.02,-256.5,0.02,,,,,8645
place_10,424485e-dirty,3_place,,,,,,,,
grt_18,424485e-dirty,5_1_grt,-1.26,-93.68,-0.07,0,,,,
eco_04,6e82d56,5_eco,-2.02,-256.5,0.02,,,,,8645
signoff_04,6e82d56,6_final,-2.190,-338.8,0.025,0,1,2889772,77553,8645
release_02,6e82d56,6_final,-2.190,-338.8,0.025,0,1,2889772,77553,8645
place_11,40751f4,4_cts,-0.42,-1.18,0.03,,,,,
grt_19,40751f4,5_1_grt,,,,1,,,,
grt_20,40751f4,5_1_grt,,,,1,,,,
grt_21,b4a2f5c,5_1_grt,-0.40,-1.36,-0.11,0,,,,9941
route_06,b4a2f5c,5_route,,,,,172,,,10908
place_12,23c766e,4_cts,-0.42,-1.51,0.05,,,,,
grt_22,23c766e,5_1_grt,-0.55,-3.21,-0.04,0,,,,9370
eco_05,b4a2f5c,6_final,0.017,,-0.073,,263,,,
route_07,0394194,5_route,,,,,0,,,10081
eco_06,0394194,5_eco,-0.68,-4.37,0.02,,0,,,10195
signoff_05,0394194,6_final,,,,,,,,10195
release_03,0394194,6_final,-0.811,-4.10,0.014,0,0,,80291,10195
signoff_06,0394194,6_final,-0.811,-4.10,0.014,0,0,,80291,10195
eco_07,d97c743,5_eco,-0.574,,,,,,,
eco_08,a29574f,6_final,-0.82,-4.74,0.01,,0,,,10143
eco_09,257b94f,6_final,-0.57,-2.99,0.01,,0,,,10132
signoff_07,257b94f,6_final,-0.409,-1.21,0.012,0,0,,,10132
release_04,ffa2618,6_final,-0.409,-1.21,0.012,0,0,,,10132
eco_10,3809dad,6_final,-0.31,-1.08,-0.02,,0,,80386,10231
signoff_08,362b578,6_final,-0.306,-0.96,-0.018,0,0,,80386,10231
eco_11,9a23705,5_eco,-0.29,-1.04,-0.00,,0,,80309,10196
eco_12,cc86417,6_final,-0.29,-0.83,0.01,,0,,80295,10172
signoff_09,d5e2c3d,6_final,-0.291,-0.90,0.010,0,0,,80295,10172
eco_13,3488d09,5_eco,-0.43,-1.61,0.01,,0,,,
place_13,74f53e5,4_cts,0.10,0.00,0.00,,,,,
grt_23,74f53e5,5_1_grt,0.06,0.00,-0.13,0,,,,9763
route_08,21ba1ba,5_route,0.04,0.00,-0.03,,0,,,10647
eco_14,21ba1ba,6_final,-1.62,-92.82,-0.01,,0,,,
eco_15,b68fab9,5_eco,0.14,0.00,-0.01,,0,,,
signoff_10,b68fab9,signoff,0.135,0.00,-0.046,,0,,,
fix_16,b68fab9-dirty,5_fix,0.03,0.00,0.03,,0,,,
fix_17,b68fab9-dirty,5_fix,0.03,0.00,0.03,,0,,,
signoff_11,b68fab9-dirty,signoff,0.042,0.00,0.031,,0,,,
signoff_12,1e0f448,signoff,0.042,0.00,0.031,,0,,,
release_05,95e24b5,signoff,0.042,0.00,0.031,,0,,,
fix_18,993b90e,5_fix,0.05,0.00,0.03,,0,,,
power_03,a9259ea,4_cts,0.02,0.00,0.00,,,,,
fix_19,50a109b,5_fix,0.05,0.00,0.03,,0,,,
signoff_13,50a109b,signoff,0.063,0.00,0.031,,0,,,
cts_03,a9259ea-dirty,4_cts_A0,0.00,0.00,0.02,,,,,
cts_03,a9259ea-dirty,4_cts_A,0.05,0.00,-0.04,,,,,
cts_03,a9259ea-dirty,4_cts_A2,0.01,0.00,-0.03,,,,,
cts_03,accbcab,4_cts_A3,0.10,0.00,-0.05,,,,,
cts_03,accbcab,5_1_grt_A3,-0.16,-0.20,-0.10,0,,,,
signoff_14,3e34188,4_cts,0.02,0.00,0.02,,,,,
signoff_14,3e34188,5_1_grt,-0.11,-0.16,0.03,0,,,,
signoff_14,3e34188,5_eco,-0.39,-0.83,-0.29,,,,,
signoff_14,3e34188,5_fix,-0.55,-1.08,0.03,,0,,,
signoff_14,3e34188,signoff,-0.473,-0.92,0.030,,,,80643,11181
signoff_15,145ac2e,5_eco,-0.19,-0.23,-0.03,,,,,
signoff_15,145ac2e,5_fix_pass1,-0.15,,0.00,,,,,
signoff_16,657218b,5_1_grt,0.00,,-0.17,0,,,,
signoff_16,e3dd6fb,5_eco,-0.14,-0.27,0.00,,,,,
signoff_16,69c6973,5_fix_pass1,-0.08,-0.13,0.01,,,,,
signoff_16,69c6973,5_fix,-0.08,-0.13,0.03,,1,,,
signoff_16,efe9aa9,signoff,-0.055,-0.083,0.033,,0,945228,81863,12147
signoff_17,78eab5a,5_fix,0.14,0.00,0.03,,1,,,
signoff_17,eca94a9,signoff,0.138,0.00,0.033,,0,945228,81863,12147
release_06,b83fae1,signoff,0.138,0.00,0.033,,0,945228,81863,12147
