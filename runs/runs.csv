run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,date,record
grid-vss,floorplan (power grid),,,,,,,none,2026-12-23,2026-12-23-grid-vss.rst
bank-row-centre,place,-0.082,-0.972,-0.010,0 (932 over adjusted),,15098,none,2026-12-23,2026-12-23-bank-orientation.rst
bank-row-paired,place,0.033,0.000,-0.010,0 (359 over adjusted),,14451,none,2026-12-23,2026-12-23-bank-orientation.rst
first-route,eco (GDS),0.020,0.000,0.018,0 (258 over adjusted),320,15136,none,2026-12-23,2026-12-24-first-full-pass.rst
bank4-snapped-both,route,,,,,315,,none,2026-12-23,2026-12-23-bank4-pin-access.rst
bank4-snapped-east,route,0.015,0.000,0.020,0 (264 over adjusted),0,,none,2026-12-23,2026-12-23-bank4-pin-access.rst
second-route,eco (GDS) and sign-off,0.020,0.000,0.014,0 (272 over adjusted),322,15108,none,2026-12-24,2026-12-24-first-full-pass.rst
trial-1,eco (GDS) and partial sign-off,,,,0 (46 over adjusted),0,,none,2026-12-24,2026-12-24-second-pass.rst
trial-2,eco (GDS) and partial sign-off,0.039,0.000,0.017,0 (45 over adjusted),0,15084,1fa2734,2026-12-24,2026-12-24-second-pass.rst
release,make signoff from a clean checkout,0.039,0.000,0.017,0 (45 over adjusted),0,15084,a88680b,2026-12-24,2026-12-24-second-pass.rst
ab-restitch,cts (hold repair after the tree),,,0.020,,,,35c654f,2026-12-24,2026-12-24-release-1.0.rst
dev-1,eco (GDS) and make signoff in a working tree,0.032,0.000,0.010,,0,14918,9f3c056,2026-12-24,2026-12-24-release-1.0.rst
release-1.0,make signoff from a clean checkout,0.032,0.000,0.010,,0,14918,cf0ebb2,2026-12-24,2026-12-24-release-1.0.rst
bands-1,eco (bus bands; stage on the tree's own leaves),,,,,,,cda2cac,2026-12-24,2026-12-24-release-1.1.rst
dev-2,eco and whole sign-off in a working tree,0.017,0.000,0.016,,0,14711,cda2cac,2026-12-24,2026-12-24-release-1.1.rst
candidate-1,make signoff from a clean checkout (electrical failed),0.035,0.000,0.015,258 (total congestion),0,14838,cdc6433,2026-12-24,2026-12-24-release-1.1.rst
release-1.1,make signoff from a clean checkout,0.037,0.000,0.014,258 (total congestion),0,14781,ffc7276,2026-12-24,2026-12-24-release-1.1.rst
release-1.2,make signoff from a clean checkout,0.037,0.000,0.014,258 (total congestion),0,14781,5a1d0df,2026-12-24,2026-12-24-release-1.2.rst
release-1.3,make signoff from a clean checkout,0.036,0.000,0.012,302 (total congestion),0,14454,4a12cfd,2026-12-25,2026-12-25-release-1.3.rst
dev-1,make eco (spares; trunk rule on root nets),,,,412 (total congestion),0,,none,2026-12-25,2026-12-25-outline-spares.rst
dev-2,make eco (gates upsized before the tree; clock slew 69.0 ps at SS),,,,488 (total congestion),0,,none,2026-12-25,2026-12-25-outline-spares.rst
dev-a,make eco (clock slew 78.9 ps at SS),,,,367 (total congestion),0,,none,2026-12-25,2026-12-25-outline-spares.rst
dev-b,make eco (clock slew 63.7 ps at SS),,,,410 (total congestion),0,,none,2026-12-25,2026-12-25-outline-spares.rst
dev-c,make eco (clock slew 69.9 ps at SS),,,,382 (total congestion),0,,none,2026-12-25,2026-12-25-outline-spares.rst
dev-3,make eco (clock slew 54.6 ps at SS),,,,460 (total congestion),0,,none,2026-12-25,2026-12-25-outline-spares.rst
trial-3,make signoff in the working build (spare check failed on coverage),0.050,0.000,0.011,460 (total congestion),0,14537,none,2026-12-25,2026-12-25-outline-spares.rst
dev-4,make eco (60 spare clusters; clock slew 53.2 ps at SS),,,,409 (total congestion),0,,none,2026-12-25,2026-12-25-outline-spares.rst
release-1.4,make signoff from a clean checkout,0.040,0.000,0.011,409 (total congestion),0,14567,46a0bff,2026-12-25,2026-12-25-release-1.4.rst
monitor-a,make monitor (plan as reviewed; leaf 3 56.8 ps at SS; read-back -96.4 ps),,,,0 (patch nets),0,,none,2026-12-25,2026-12-25-monitor-change.rst
monitor-b,make monitor (flops beside their leaves; read-back -7.9 ps),,,,0 (patch nets),0,,none,2026-12-25,2026-12-25-monitor-change.rst
monitor-c1,signoff run of the change in the working build (goal cells_added 2; record had no row),0.040,0.000,0.011,0 (patch nets),0,14567,none,2026-12-25,2026-12-25-monitor-change.rst
release-1.5-trial,make signoff-monitor from a clean checkout (sign-off refused a folder that a stopped run had left),,,,0 (patch nets),0,,1553320,2026-12-25,2026-12-25-release-1.5.rst
release-1.5,make signoff-monitor from a clean checkout,0.040,0.000,0.011,0 (patch nets),0,14567,70f9e69,2026-12-25,2026-12-25-release-1.5.rst
ci-1.5,.ci/run from a clean clone with an empty HOME (ci: 9 passed),,,,,,,19326e2,2026-12-25,2026-12-25-release-1.5.rst
release-1.6-trial,make signoff from a clean checkout (bench stimulus differed from release 1.5's; stopped in make signoff-monitor),0.040,0.000,0.011,409 (total congestion),0,14567,8306d11,2026-12-25,2026-12-25-release-1.6.rst
release-1.6-second,make signoff from a clean checkout (bench 38.5 s of simulator time; stopped in make signoff-monitor),0.040,0.000,0.011,409 (total congestion),0,14567,546661a,2026-12-25,2026-12-25-release-1.6.rst
release-1.6,make signoff and make signoff-monitor from one clean checkout,0.040,0.000,0.011,409 (total congestion) / 0 (patch nets),0,14567,732cc52,2026-12-25,2026-12-25-release-1.6.rst
ci-1.6,.ci/run from a clean clone with an empty HOME (ci: 10 passed),,,,,,,7925456,2026-12-25,2026-12-25-release-1.6.rst
merged-first,make eco and sign-off of the first product layout of the merged RTL (equiv and rtl failed: scan restitch),,,,,,,7b6c402,2026-12-26,2026-12-26-speed-grade.rst
dev-2.0,make release in a development build (product PASS; speed grade power and ir named no run),,,,,,,551acb1,2026-12-26,2026-12-26-speed-grade.rst
release-2.0-trial,make release from a clean checkout (stopped: disk full),,,,,,,c4555ef,2026-12-26,2026-12-26-release-2.0.rst
release-2.0-first,make release from a clean checkout (product PASS; speed grade clocks failed on port skew 60.1 ps),,,,,,,c4555ef,2026-12-26,2026-12-26-release-2.0.rst
ci-2.0,.ci/run from a clean clone with an empty HOME (ci: 12 passed),,,,,,,c4555ef,2026-12-26,2026-12-26-release-2.0.rst
release-2.0,make release from a clean checkout (both grades SIGNOFF PASS),0.052 / 0.034,0.000,0.012 / 0.009,306 / 286 (global route),0,12010.0 / 12447.2,8054a1b,2026-12-26,2026-12-26-release-2.0.rst
release-2.0-rebuild,make release from a new clean checkout after the release (both grades SIGNOFF PASS; sign-off figures equal release-2.0's),0.052 / 0.034,0.000,0.012 / 0.009,306 / 286 (global route),0,12010.0 / 12447.2,8054a1b,2026-12-26,2026-12-26-release-2.0.rst
