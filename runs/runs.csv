run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
tile-synthesis-lanes-4,2026-12-22,tile,synthesis,,,,,,15900,100337
tile-synthesis-lanes-5,2026-12-22,tile,synthesis,,,,,,17100,109633
tile-synthesis-lanes-6,2026-12-22,tile,synthesis,,,,,,18000,116124
tile-placement-1,2026-12-22,tile,placement,-392.0,-104456,-12.2,0.0985,,16823,97327
strip-placement-1,2026-12-22,strip,placement,-454.9,-235325,14.6,0.0991,,3827,25532
tile-placement-2,2026-12-22,tile,placement,-414.1,-106058,,0.0995,,16812,97277
tile-cts-1,2026-12-22,tile,cts,-347.2,-93868,13.8,,,17737,105244
tile-placement-3,2026-12-22,tile,placement,-153.2,-15029,-12.2,0.0990,,14997,80761
tile-placement-4,2026-12-22,tile,placement,-125.9,-9569,-12.7,0.0993,,14923,79862
tile-placement-5,2026-12-22,tile,placement,-7.2,-11.1,-12.4,0.0999,,15438,77909
strip-placement-2,2026-12-22,strip,placement,-107.4,-1398,,,,,
strip-placement-3a,2026-12-22,strip,placement,-154.7,-1218,,,,,
strip-placement-3b,2026-12-22,strip,global placement (diverged),,,,0.78,,,
strip-placement-3c,2026-12-22,strip,placement,-196.0,-3617,,,,,
strip-placement-3d,2026-12-22,strip,global placement (diverged),,,,0.74,,,
strip-placement-3e,2026-12-22,strip,placement,-37.3,-139,,,,,
strip-placement-3f,2026-12-22,strip,placement,0.0,0,,,,,
tile-cts-2,2026-12-22,tile,cts,-51.4,-366.4,,,,17900,
tile-route-1,2026-12-22,tile,global route,-2.1,-2.3,,0,,,
tile-route-1,2026-12-22,tile,final,-18.6,-55.5,,0,0,16656,87435
strip-route-1,2026-12-22,strip,placement,-122.2,-738,,,,,
strip-route-1,2026-12-22,strip,cts,-380.1,-94727,,,,,
strip-route-1,2026-12-22,strip,global route (stopped),,,,441849,,,38662
tile-signoff-1,2026-12-22,tile,signoff,-18.6,-55.4,4.7,0,0,30838,87435
strip-band-1,2026-12-22,strip,global route (band 21.6 um),,,,59014,,,
strip-band-2,2026-12-22,strip,global route,-99.5,-99.5,13.4,11844,,,42491
tile-route-2,2026-12-22,tile,final,10.0,0,,0,0,16665,91527
tile-signoff-2,2026-12-22,tile,signoff,10.0,0,8.2,0,0,30950,91527
strip-s3b,2026-12-22,strip,global route,,,-157.8,1845,,,42105
strip-s3c,2026-12-22,strip,global route,13.8,0,15.0,8256,,,
strip-s3d,2026-12-22,strip,global route,23.1,0,14.8,277,,,38032
strip-route-2,2026-12-23,strip,final,-101.7,-566.7,-107.5,277,0,6098,41176
strip-x1,2026-12-23,strip,global route (reserve 15%),,,,44,,,
strip-x1,2026-12-23,strip,global route (reserve 10%),,,,0,,,
tile-s4,2026-12-23,tile,cts (stopped in detailed route: machine replaced),-0.6,,,0,,,
strip-s4,2026-12-23,strip,cts (stopped in global route: machine replaced),,,,,,,
tile-route-3,2026-12-23,tile,cts,-0.6,,14.8,,,16159,
tile-route-3,2026-12-23,tile,global route,-8.8,-12.9,14.8,0,,16668,
tile-route-3,2026-12-23,tile,final,-4.6,-4.6,7.2,0,0,16668,91518
tile-signoff-3,2026-12-23,tile,signoff,-4.6,-4.6,8.7,0,0,30950,91518
strip-route-3,2026-12-23,strip,placement,72.1,0,8.1,,,,
strip-route-3,2026-12-23,strip,cts,3.0,0,14.7,,,,
strip-route-3,2026-12-23,strip,global route,6.3,0,14.5,0,,,
strip-route-3,2026-12-23,strip,final,-30.3,-30.3,-25.3,0,0,,44059
tile-eco-1,2026-12-23,tile,eco (useful skew),7.1,0,-0.9,,30,,
strip-route-3,2026-12-23,strip,eco balance round,-30.5,-30.5,-21.7,,0,,
strip-route-3,2026-12-23,strip,eco repair round,5.5,0,1.3,,0,,45222
flat-strip-route-3,2026-12-23,both,flat timing (tile-route-3 + repair round),-2.6,-20.9,-5.3,,,,
strip-signoff-tl,2026-12-23,strip,signoff timing and layout groups (repair round),1.1,0,1.3,,,,
tile-vt-1,2026-12-23,tile,eco (threshold-voltage swap),4.3,0,8.7,,,,91518
tile-signoff-4,2026-12-23,tile,signoff (SIGNOFF PASS),4.3,0,8.7,0,0,30950,91518
flat-vt-1,2026-12-23,both,flat timing (tile-vt-1 + strip repair round),6.2,0,-5.3,,,,
strip-hold-1,2026-12-23,strip,eco hold round (17 ps; not used),5.9,0,15.2,,323,,
strip-signoff-3,2026-12-23,strip,signoff (SIGNOFF OPEN),1.1,0,1.3,,0,300490,45222
strip-route-4,2026-12-23,strip,global route (in progress; detailed route killed by OOM),0.1,0,,0,,,
flat-hold-1,2026-12-23,both,flat timing (tile-vt-1 + strip hold round),6.2,0,-4.5,,,,
tile-route-3r,2026-12-23,tile,final (rebuild on a new machine),-4.6,-4.6,,0,,,
tile-signoff-5,2026-12-23,tile,signoff (SIGNOFF PASS; rebuild of tile-vt-1),4.3,0,8.7,0,0,30950,91518
strip-route-5,2026-12-23,strip,placement,101.8,0,,,,,
strip-route-5,2026-12-23,strip,cts (after the second hold pass and the hold patch),11.2,0,14.4,,,,
strip-route-5,2026-12-23,strip,global route,3.7,0,15.0,0,,,
strip-route-5,2026-12-23,strip,final,-34.4,-56.2,,0,0,,
strip-route-5,2026-12-23,strip,eco balance round,-34.4,-91.0,-18.1,,0,,
strip-route-5,2026-12-23,strip,eco repair round 1 (replaced),-4.6,-15.9,2.9,,0,,
strip-route-5,2026-12-23,strip,eco repair round 2,-5.7,-12.9,4.9,,0,,
strip-signoff-4,2026-12-24,strip,signoff (SIGNOFF FAIL; repair round 2),-18.0,-195,4.9,,0,300490,
flat-5,2026-12-24,both,flat timing (tile-vt-1 rebuilt + strip-route-5 repair round 2),-2.3,-2.3,-0.8,,,,
strip-route-5,2026-12-24,strip,eco repair round 3 (eco3; not used),-2.1,-7.8,2.9,,0,,
strip-route-6,2026-12-24,strip,eco repair round 7 routed again in a new session (eco7r; 214 to 0 violations),-8.6,-24.1,2.3,,0,,
strip-route-6,2026-12-24,strip,round 7 swapped (vt7r; signoff slack and electrical: setup +14.3 ps),11.8,0.0,2.3,,0,,41214
flat-vt7r,2026-12-24,both,flat timing (tile-vt-1 + vt7r; hold -7.3 ps at FF on log_ready and record outputs),6.2,0.0,-7.3,,,,
strip-route-6,2026-12-24,strip,eco repair round 8 (eco8; 293 violations in the round's second route; 0 after the new session),-6.2,-17.9,2.5,,0,,
strip-route-6,2026-12-24,strip,threshold-voltage swap on round 8 (vt; final),23.8,0.0,2.4,,0,,41399
strip-signoff-5,2026-12-24,strip,signoff (SIGNOFF PASS; strip-route-6 vt),26.0,0,2.4,,0,300486,41416
flat-6,2026-12-24,both,flat timing (tile-vt-1 + strip-route-6 vt; hold fails on log_ready only),6.2,0.0,-9.4,,,,
strip-route-6,2026-12-24,strip,log_ready round on vt routed again in a new session and swapped (lrvt; not final),15.9,0.0,2.4,,0,,41516
flat-lrvt,2026-12-24,both,flat timing (tile-vt-1 + lrvt; func FF hold -1.0 ps on main_data[51] only),6.2,0.0,-1.0,,,,
strip-route-6,2026-12-24,strip,log_ready first pass on vt (lr; hold -9.7 ps at FF after routing: place13076 net rerouted),24.9,0.0,-9.7,,0,,
strip-route-6,2026-12-24,strip,log_ready second pass on lr (lr2; no buffer on nets over 4 loads),3.0,0.0,1.3,,0,,
strip-route-6,2026-12-24,strip,guarded swap on lr2 (lrvt; 14 swaps all taken back; final),3.3,0.0,1.3,,0,,41654
strip-signoff-6,2026-12-24,strip,signoff (SIGNOFF PASS; strip-route-6 lrvt),4.2,0,1.9,,0,300486,41654
flat-lrvt2,2026-12-24,both,flat timing (tile-vt-1 + strip-route-6 lrvt; FLAT TIMING PASS),6.2,0.0,0.6,,,,
release-run-1,2026-12-25,strip,routed from a clean checkout (base; global route and detailed route),-6.55,,,0,0,,
release-run-1,2026-12-25,strip,repair round (eco) after its route in a new session,-6.4,-32.3,-11.6,,0,,
release-run-1,2026-12-25,strip,threshold-voltage swap (vt; 67 kept; 98 taken back),-5.9,-18.6,-11.5,,0,,
tile-release-preview,2026-12-25,tile,signoff --release (SIGNOFF PASS; tile-vt-1; a preview: not from a clean checkout),4.3,0,8.7,0,0,30950,91518
strip-release-preview,2026-12-25,strip,signoff --release (SIGNOFF PASS; strip-route-6 lrvt; a preview: not from a clean checkout),4.2,0,1.9,,0,300486,41654
release-run-2,2026-12-25,strip,first log_ready round (lr at 6120b7c; SLVT fanout; route in a new session),18.1,0.0,6.3,,0,,
release-run-2-lr-signoff,2026-12-25,strip,signoff --only slack electrical on lr (SIGNOFF PARTIAL; both pass),22.3,,6.6,,,,
flat-release-run-2-lr,2026-12-25,both,flat timing (tile vt + release run 2 lr; FAIL: scan inputs into tiles at SS; log_ready at FF),-70.8,-187.1,-3.0,,,,
flat-release-run-2-lr-shift,2026-12-25,both,flat timing shift mode (tile vt + release run 2 lr; FAIL: hold at FF on main_valid from log_ready),5659.8,0.0,-1.6,,,,
release-run-2,2026-12-25,strip,first log_ready round again (lr at 0510b71; tile-input drivers to BUFx6f; route in a new session),25.9,0.0,2.6,,0,,
flat-release-run-2-lr-0510b71,2026-12-25,both,flat timing func (tile vt + release run 2 lr at 0510b71; setup passes; FAIL: hold at FF on scan_in[65]),6.2,0.0,-0.1,,,,
flat-release-run-2-lr-0510b71-shift,2026-12-25,both,flat timing shift (tile vt + release run 2 lr at 0510b71; FLAT PASS),5613.5,0.0,1.2,,,,
release-run-2,2026-12-25,strip,second log_ready pass (lr2 at 0510b71; route clean),21.1,0.0,2.6,,0,,
flat-release-run-2-lr2-0510b71,2026-12-25,both,flat timing (tile vt + release run 2 lr2 at 0510b71; FAIL: func hold at FF on scan_in[65]; shift passes),6.2,0.0,-0.3,,,,
release-run-2,2026-12-25,strip,first log_ready round (lr at 0367461; scan inputs into the spine patched; route in a new session),29.3,0.0,2.6,,0,,
xcheck-old,2026-12-26,strip,crossings (synthesis),,,,,,,
xcheck-new,2026-12-26,strip,crossings (synthesis),,,,,,,
release-run-3-tile,2026-12-26,tile,final (base; vt swap made and not read),-4.57,-4.57,,,0,29366,204170
release-run-3-strip,2026-12-26,strip,routed (base; final report: 67 slew pins at SS),-65.1,-119.3,-28.2,11,0,,
release-run-3-tile,2026-12-26,tile,threshold-voltage swap (vt; 6_0_eco.rpt),4.3,0,8.7,,0,,
release-run-3-tile-signoff,2026-12-26,tile,signoff run (SIGNOFF PASS; 28 passed; lock not applicable),4.3,0,8.7,,0,30950,
release-run-3-tile-release,2026-12-26,tile,signoff --release (SIGNOFF PASS; 29 passed),4.3,0,8.7,,0,30950,
release-run-3-strip,2026-12-26,strip,balance round after its route (83 violations left to the repair round),-65.2,-131.9,-34.3,,83,,
release-run-3-strip,2026-12-26,strip,repair round after its route (DRT-1231 twice; third run in the session),-19.7,-88.1,-9.0,,3707,,
release-run-3-strip,2026-12-26,strip,repair round's reroute in a new session (b9d9675; clock rule spacing),,,,,24,,
release-run-3-strip,2026-12-26,strip,repair round rerouted again in another new session (eco; final report),-19.7,-87.6,-9.1,,0,,
release-run-3-strip,2026-12-26,strip,threshold-voltage swap on the repair round (vt; 136 gates),-3.3,-3.3,-8.4,,0,,
release-run-3-strip,2026-12-26,strip,first log_ready round (lr; failed: RSZ-0074 on net15933 before any repair),,,,,,,
release-run-4-strip,2026-12-26,strip,synthesis (RTL for issue 28),,,,,,134189,
release-run-4-strip,2026-12-26,strip,routed base (final report),-44.5,-163.2,,0,0,,
release-run-4-strip,2026-12-26,strip,balance round (after its route),-44.5,-201.0,-17.1,,0,,
release-run-4-tile,2026-12-26,tile,tile-signoff on the kept tile (SIGNOFF PASS 29),4.3,,8.7,,0,,
release-run-4-strip,2026-12-27,strip,repair round (final report after the reroute),-30.8,-30.8,-8.9,,0,,
release-run-4-tile,2026-12-27,tile,tile-signoff at 0b17c10 (SIGNOFF PASS 29),4.3,,8.7,,0,,
release-run-4-strip,2026-12-27,strip,threshold-voltage swap (final report),11.7,0.0,-8.9,,0,,
release-run-4-tile,2026-12-27,tile,tile-signoff at 622e6a6 (SIGNOFF PASS 29),4.3,,8.7,,0,,
release-run-4-strip,2026-12-27,strip,first log_ready round (final report after the reroute),13.1,0.0,-2.3,,0,,
release-run-4-strip,2026-12-27,strip,second log_ready pass (final report after the reroute),13.1,0.0,-2.3,,0,,
release-run-4-strip,2026-12-27,strip,guarded swap lrvt (round figures; no gate swapped),13.1,0.0,3.6,,,,
release-run-4-flat,2026-12-27,both,flat timing on lrvt before the slew swap (PASS func and shift),6.2,0.0,0.5,,,,
release-run-5-tile,2026-12-27,tile,final (base; both-levels at c12c432),-4.57,-4.57,,,0,,
release-run-5-strip,2026-12-27,strip,routed base (final report; both-levels at c12c432),-44.5,-163.2,,0,0,,
release-run-5-strip,2026-12-27,strip,balance round (after its route),-44.5,-201.0,-17.1,,0,,
release-run-5-tile,2026-12-27,tile,tile-signoff at c12c432 (SIGNOFF PASS 29),4.3,,8.7,,0,,
release-run-5-strip,2026-12-27,strip,repair round (round's report; route stopped at 12 iterations then rerouted clean),-30.8,-30.8,-8.9,,0,,
release-run-5-strip,2026-12-27,strip,threshold-voltage swap (round's report),11.7,0.0,-8.9,,0,,
release-run-5-strip,2026-12-27,strip,first log_ready round (round's report; rerouted clean),13.1,0.0,3.6,,0,,
release-run-5-strip,2026-12-27,strip,second log_ready pass (round's report; rerouted clean),13.1,0.0,3.6,,0,,
release-run-5-strip,2026-12-27,strip,guarded swap and slew swap lrvt (final report; 0 slew pins),13.07,0.0,,,0,,
