run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
top-grid-1,2026-12-19,floorplan,,,,,,
top-place-1,2026-12-19,global route,-0.376,-10.002,-0.020,0,,6092
top-place-2,2026-12-19,global route,-0.129,-12.548,-0.005,5,,7597
top-route-1,2026-12-19,detailed route,0.116,0.000,0.018,1,498,7527
top-route-2,2026-12-19,detailed route,0.125,0.000,0.025,0,26,7573
top-grid-2,2026-12-19,placement,,,,,,
top-place-3,2026-12-19,placement,-0.283,-62.501,,,,7430
top-cts-3,2026-12-19,clock tree,0.081,0.000,0.012,,,7534
slice-size-1,2026-12-20,synthesis,,,,,,7488
slice-place-1,2026-12-20,global placement,0.069,0.000,,,,7798
slice-cts-1,2026-12-20,clock tree,0.010,0.000,0.010,,,8251
slice-route-1,2026-12-20,detailed route,,,,27,1275,
top-route-3,2026-12-20,detailed route,0.113,0.000,0.012,0,18,7744
slice-route-2,2026-12-20,detailed route,,,,21,0,8197
top-route-4,2026-12-20,detailed route,0.008,0.000,0.008,0,24,8139
top-route-5,2026-12-20,detailed route,0.053,0.000,0.011,0,0,7728
top-route-6,2026-12-20,detailed route,0.067,0.000,0.010,0,24,9577
top-route-7,2026-12-20,detailed route,-0.109,-0.109,0.010,0,16,9499
top-route-8,2026-12-20,detailed route,0.098,0.000,0.010,0,21,9981
slice-route-3,2026-12-20,detailed route,0.026,0.000,0.011,22,0,8155
top-signoff-1,2026-12-20,sign-off,-0.009,-0.011,0.009,0,0,8652
slice-signoff-1,2026-12-20,sign-off,0.026,0.000,0.011,21,0,8046
top-route-9,2026-12-20,detailed route,0.040,0.000,0.012,0,0,8569
slice-signoff-2,2026-12-20,sign-off,0.026,0.000,0.011,21,0,8046
checks-2,2026-12-20,own checks,0.037,0.000,0.011,,,
top-route-10,2026-12-20,detailed route,0.079,0.000,0.013,0,0,8748
checks-3,2026-12-20,own checks,0.040,0.000,0.011,,,
top-signoff-2,2026-12-20,sign-off,0.057,0.000,0.013,0,0,8637
slice-size-2,2026-12-20,detailed route,0.056,0.000,0.010,9,0,8080
slice-route-4,2026-12-20,sign-off slack,0.037,0.000,0.010,,,
slice-signoff-3,2026-12-20,sign-off,0.026,0.000,0.009,0,0,8074
checks-4,2026-12-20,own checks,0.021,0.000,0.011,,,
slice-signoff-4,2026-12-20,sign-off,0.026,0.000,0.009,0,0,8074
top-signoff-3,2026-12-20,sign-off,0.070,0.000,0.011,,0,
release-1-slice,2026-12-21,sign-off and release bars,0.026,0.000,0.009,,0,8074
release-1-slice-eco,2026-12-21,sign-off and release bars,0.033,0.000,0.009,,0,8085
release-1-top,2026-12-21,release bars,0.070,0.000,0.011,,0,
release-1-top-eco,2026-12-21,sign-off and release bars,0.070,0.000,0.011,,0,
release-1-checks,2026-12-21,own checks,0.021,0.000,0.011,,,
release-1-checks-eco,2026-12-21,own checks,0.021,0.000,0.011,,,
release-1.0.1-slice,2026-12-21,sign-off,0.026,0.000,0.009,,0,8074
release-1.0.1-slice-eco,2026-12-21,sign-off,0.033,0.000,0.009,,0,8085
release-1.0.1-top,2026-12-21,sign-off,0.070,0.000,0.011,,0,
release-1.0.1-top-eco,2026-12-21,sign-off stopped after the function checks,0.070,0.000,0.011,,,
release-1.0.1-checks,2026-12-21,own checks,0.021,0.000,0.011,,,
release-1.0.1-checks-eco,2026-12-21,own checks,0.021,0.000,0.011,,,
select-1-slice,2026-12-21,sign-off,0.018,0.000,0.010,0,0,8085
select-1-top,2026-12-21,sign-off,0.070,0.000,0.011,,0,
select-1-checks,2026-12-21,own checks,0.021,0.000,0.011,,,
release-1.1-slice,2026-12-22,sign-off,0.033,0.000,0.013,0,0,8129
release-1.1-slice-eco,2026-12-22,sign-off,0.033,0.000,0.013,0,0,8139
release-1.1-slice-select,2026-12-22,sign-off,0.024,0.000,0.013,0,0,8139
release-1.1-top,2026-12-22,sign-off with crossings failed on entry order,0.073,0.000,0.011,,0,
release-1.1-top-eco,2026-12-22,sign-off,0.073,0.000,0.011,,0,
release-1.1-checks,2026-12-22,own checks with flat skew missed,0.049,0.000,0.011,,,
release-1.1-checks-eco,2026-12-22,own checks with flat skew missed,0.027,0.000,0.011,,,
release-1.1-checks-select,2026-12-22,own checks with flat skew missed,0.027,0.000,0.011,,,
release-1.1-top-select,2026-12-22,sign-off,0.040,0.000,0.011,,0,
release-1.2-slice,2026-12-22,sign-off,0.013,0.000,0.013,0,0,8128
release-1.2-slice-eco,2026-12-22,sign-off,0.014,0.000,0.013,0,0,8138
release-1.2-slice-select,2026-12-22,sign-off,0.002,0.000,0.013,0,0,8138
release-1.2-top,2026-12-22,sign-off,0.095,0.000,0.012,,0,
release-1.2-top-eco,2026-12-22,sign-off,0.095,0.000,0.012,,0,
release-1.2-top-select,2026-12-22,sign-off,0.095,0.000,0.012,,0,
release-1.2-checks,2026-12-22,own checks,0.060,0.000,0.012,,,
release-1.2-checks-eco,2026-12-22,own checks,0.028,0.000,0.012,,,
release-1.2-checks-select,2026-12-22,own checks,0.027,0.000,0.012,,,
