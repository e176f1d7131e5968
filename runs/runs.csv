run,commit,level,stage reached,setup WNS ps,TNS ps,hold WNS ps,overflow,DRC,cells,area um2,record
s1,d80858f,qrd_lane,synthesis,,,,,,60917,,s1-first-synthesis.rst
s1,d80858f,qrd_staging,synthesis,,,,,,11212,,s1-first-synthesis.rst
s1,d80858f,qrd_top,synthesis,,,,,,827,,s1-first-synthesis.rst
p1,d80858f,qrd_lane,detailed placement,-456.5,-112759,-6.1,,,64729,9596,p1-first-placement.rst
p1,d80858f,qrd_staging,detailed placement,-187.2,-6392,-6.0,,,12735,13300,p1-first-placement.rst
p1,d80858f,qrd_top,detailed placement,-66.6,-66.6,12.8,,,1135,91537,p1-first-placement.rst
p2,5a72283,qrd_lane,detailed placement,11.0,0,11.8,,,68208,9983,p2-lane-lvt-repair.rst
r1,ab1ce92,qrd_lane,GDS,29.5,0,-3.8,0,0,,,r1-first-route.rst
r1,ab1ce92,qrd_staging,GDS,-44,,-5.4,0,0,,,r1-first-route.rst
p3,a7373b3,qrd_lane,detailed placement,10.8,0,13.1,,,69130,10072,p3-final-placement.rst
p3,a7373b3,qrd_staging,detailed placement,14.8,0,12.2,,,13835,13349,p3-final-placement.rst
p3,357fc1c,qrd_top,detailed placement,55.2,0,23.8,,,1197,91497,p3-final-placement.rst
r2,a7373b3,qrd_lane,GDS,23.9,0,-0.8,0,0,,,r2-routed-partitions.rst
r2,a7373b3,qrd_staging,GDS,9.3,0,-11.0,0,0,,,r2-routed-partitions.rst
r3,c6ed188,qrd_lane,GDS,36.9,0,7.3,0,0,,10586,r3-eco-and-top.rst
r3,c6ed188,qrd_staging,GDS,-14.2,-705,0.2,0,0,,14003,r3-eco-and-top.rst
w1,c4d7a06,qrd_lane,signoff OPEN,36.9,0,7.3,,0,,,w1-whole-signoff.rst
w1,c4d7a06,qrd_staging,signoff OPEN,-13.7,-664,0.2,,0,,,w1-whole-signoff.rst
r3,c6ed188,qrd_top,GDS,-81.4,-597,10.1,0,1,,98352,r3-eco-and-top.rst
w1,567e7cd,qrd_top,signoff partial (DRC and LVS unfinished),-54.9,-494,10.1,,,,,w1-whole-signoff.rst
w2,3bb5437,qrd_top,signoff OPEN (whole run),-81.4,-494,10.1,,0,,,w2-top-signoff.rst
r5,uncommitted,qrd_top,GDS,-27.9,-67,10.0,0,1,,98514,r5-top-rework.rst
r6,uncommitted,qrd_top,routed (stopped in the ECO stage),-52.1,-1313,5.4,0,1,,,r5-top-rework.rst
r7,88b02a3,qrd_top,GDS,-6.4,-6,9.9,0,1,2816,98676,r5-top-rework.rst
w7,9980204,qrd_lane,signoff FAIL (a pending row whose miss is gone),36.9,0,7.3,,0,,,r5-top-rework.rst
w8,88b02a3,qrd_lane,signoff OPEN,36.9,0,7.3,,0,,,r5-top-rework.rst
w7,88b02a3,qrd_staging,signoff OPEN,-13.7,-664,0.2,,0,,,r5-top-rework.rst
w7,88b02a3,qrd_top,signoff OPEN,-6.4,-6,10.1,,0,2816,,r5-top-rework.rst
r8,ab2ad4e,qrd_lane,GDS (ECO round one),38.9,0,8.4,0,0,73465,10541,r8-partition-rebuild.rst
r8,ab2ad4e,qrd_staging,GDS (ECO round two),0.1,0,6.8,0,0,22779,14071,r8-partition-rebuild.rst
r8,1386e0f,qrd_top,ECO stage stopped (script edited),3.8,0,9.6,0,0,,,r8-partition-rebuild.rst
w9a,de3f8e2,qrd_staging,signoff stopped (lvs routing electrical slack),-0.1,0,,,0,,,r8-partition-rebuild.rst
r9,3d46e13,qrd_lane,GDS,38.9,0,8.4,0,0,73465,10541,r8-partition-rebuild.rst
r9,3d46e13,qrd_staging,GDS,4.7,0,6.3,0,0,22779,14071,r8-partition-rebuild.rst
w9,3d46e13,qrd_lane,signoff FAIL (rtl),38.9,0,8.4,,0,73465,,r8-partition-rebuild.rst
w9,3d46e13,qrd_staging,signoff FAIL (record),4.5,0,5.1,,0,22779,,r8-partition-rebuild.rst
w10,89cf014,qrd_staging,SIGNOFF PASS,4.5,0,5.1,,0,22779,,r8-partition-rebuild.rst
w10,89cf014,qrd_lane,signoff OPEN (rtl),38.9,0,8.4,,0,73465,,r8-partition-rebuild.rst
r10,fc66853,qrd_lane,GDS,43.2,0,6.4,0,0,74697,10593,r10-clean-rebuild.rst
r10,fc66853,qrd_staging,GDS,-18.3,-56.0,0.4,0,0,21344,13763,r10-clean-rebuild.rst
r10,fc66853,qrd_top,GDS,5.4,0,10.0,0,0,,,r10-clean-rebuild.rst
w11,fc66853,qrd_lane,signoff FAIL (lvs drc),43.2,0,6.4,,1,74697,,r10-clean-rebuild.rst
w11,fc66853,qrd_staging,signoff FAIL (slack),-17.9,-52.5,0.7,,0,21344,,r10-clean-rebuild.rst
r11,3572d59,qrd_staging,12_eco stopped (RSZ-0074),-0.3,,,,,,,r10-clean-rebuild.rst
r12,645d951,qrd_lane,GDS,43.2,0,6.4,0,0,,,r12-closing-rebuild.rst
r12,645d951,qrd_staging,GDS,6.5,0,6.2,0,0,,,r12-closing-rebuild.rst
w12,ae614d5,qrd_lane,SIGNOFF PASS,43.2,0,6.4,,0,,,r12-closing-rebuild.rst
w12,ae614d5,qrd_staging,SIGNOFF PASS,4.3,0,6.2,,0,,,r12-closing-rebuild.rst
w12,ae614d5,qrd_top,SIGNOFF PASS,,,,,0,,,r12-closing-rebuild.rst
r13,e03896a,qrd_lane,GDS,43.2,0,6.4,0,0,74697,9679.8,r13-clean-signoff.rst
r13,e03896a,qrd_staging,GDS,4.3,0,6.2,0,0,21190,2512.7,r13-clean-signoff.rst
r13,e03896a,qrd_lane_eco,GDS,40.6,0,7.2,0,0,,9701.7,r13-clean-signoff.rst
w13,e03896a,qrd_lane,SIGNOFF PASS,43.2,0,6.4,,0,,,r13-clean-signoff.rst
w13,e03896a,qrd_staging,SIGNOFF PASS,4.3,0,6.2,,0,,,r13-clean-signoff.rst
w13,e03896a,qrd_lane_eco,SIGNOFF FAIL (bench: base traces),40.6,0,7.2,,0,,,r13-clean-signoff.rst
w13,e03896a,qrd_top,killed (out of memory),,,,,,,,r13-clean-signoff.rst
w13,e03896a,qrd_top_eco,killed (out of memory),,,,,,,,r13-clean-signoff.rst
g1,e03896a,qrd_top,grid DRC pass,,,,,0,,,r13-clean-signoff.rst
r14,6a6658f,qrd_lane,GDS,43.2,0,6.4,0,0,74697,9679.8,r13-clean-signoff.rst
r14,6a6658f,qrd_staging,GDS,4.3,0,6.2,0,0,21190,2512.7,r13-clean-signoff.rst
r14,6a6658f,qrd_lane_eco,GDS,40.6,0,7.2,0,0,,9701.7,r13-clean-signoff.rst
w14,6a6658f,qrd_lane,SIGNOFF PASS,43.2,0,6.4,,0,,,r13-clean-signoff.rst
w14,6a6658f,qrd_staging,SIGNOFF PASS,4.3,0,6.2,,0,,,r13-clean-signoff.rst
w14,6a6658f,qrd_lane_eco,SIGNOFF PASS,40.6,0,7.2,,0,,,r13-clean-signoff.rst
r14,6a6658f,qrd_top,GDS,29.6,0,9.7,0,0,2812,535.1,r13-clean-signoff.rst
w14,6a6658f,qrd_top,SIGNOFF PASS,29.6,0,9.7,,0,,,r13-clean-signoff.rst
w14,6a6658f,qrd_top_eco,SIGNOFF FAIL (frozen and goals: tool),29.6,0,9.7,,0,,,r13-clean-signoff.rst
v1,6a6658f,qrd_lane,SIGNOFF PASS (--release),43.2,0,6.4,,0,,,r13-clean-signoff.rst
v1,6a6658f,qrd_staging,SIGNOFF PASS (--release),4.3,0,6.2,,0,,,r13-clean-signoff.rst
v1,6a6658f,qrd_top,SIGNOFF PASS (--release),29.6,0,9.7,,0,,,r13-clean-signoff.rst
v1,6a6658f,qrd_lane_eco,SIGNOFF PASS (--release),40.6,0,7.2,,0,,,r13-clean-signoff.rst
r15,ccaf67d,qrd_lane,GDS,43.2,0,6.4,0,0,74697,9679.8,r15-release.rst
r15,ccaf67d,qrd_staging,GDS,4.3,0,6.2,0,0,21190,2512.7,r15-release.rst
r15,ccaf67d,qrd_top,GDS,25.4,0,9.6,0,0,2810,534.97,r15-release.rst
r15,ccaf67d,qrd_lane_eco,GDS,40.6,0,7.2,0,0,,9701.7,r15-release.rst
w15,ccaf67d,qrd_lane,SIGNOFF PASS,43.2,0,6.4,,0,,,r15-release.rst
w15,ccaf67d,qrd_staging,SIGNOFF PASS,4.3,0,6.2,,0,,,r15-release.rst
w15,ccaf67d,qrd_top,SIGNOFF PASS,25.4,0,9.6,,0,,,r15-release.rst
w15,ccaf67d,qrd_lane_eco,SIGNOFF PASS,40.6,0,7.2,,0,,,r15-release.rst
w15,ccaf67d,qrd_top_eco,SIGNOFF PASS,25.4,0,9.6,,0,,,r15-release.rst
v2,ccaf67d,qrd_lane,SIGNOFF PASS (--release),43.2,0,6.4,,0,,,r15-release.rst
v2,ccaf67d,qrd_staging,SIGNOFF PASS (--release),4.3,0,6.2,,0,,,r15-release.rst
v2,ccaf67d,qrd_lane_eco,SIGNOFF PASS (--release),40.6,0,7.2,,0,,,r15-release.rst
v2,ccaf67d,qrd_top_eco,SIGNOFF PASS (--release),25.4,0,9.6,,0,,,r15-release.rst
v2,ccaf67d,qrd_top,SIGNOFF PASS (--release),25.4,0,9.6,,0,,,r15-release.rst
r16,8092879,qrd_lane,GDS,43.2,0,6.4,0,0,74697,9679.8,r16-release.rst
r16,8092879,qrd_staging,GDS,4.3,0,6.2,0,0,21190,2512.7,r16-release.rst
r16,8092879,qrd_top,GDS,25.4,0,9.6,0,0,2810,534.97,r16-release.rst
r16,8092879,qrd_lane_eco,GDS,40.6,0,7.2,0,0,,9701.7,r16-release.rst
w16,8092879,qrd_lane,SIGNOFF PASS,43.2,0,6.4,,0,,,r16-release.rst
w16,8092879,qrd_staging,SIGNOFF PASS,4.3,0,6.2,,0,,,r16-release.rst
w16,8092879,qrd_top,SIGNOFF PASS,25.4,0,9.6,,0,,,r16-release.rst
w16,8092879,qrd_lane_eco,SIGNOFF PASS,40.6,0,7.2,,0,,,r16-release.rst
w16,8092879,qrd_top_eco,SIGNOFF PASS,25.4,0,9.6,,0,,,r16-release.rst
v3,8092879,qrd_staging,SIGNOFF PASS (--release),4.3,0,6.2,,0,,,r16-release.rst
v3,8092879,qrd_lane,SIGNOFF PASS (--release),43.2,0,6.4,,0,,,r16-release.rst
v3,8092879,qrd_lane_eco,SIGNOFF PASS (--release),40.6,0,7.2,,0,,,r16-release.rst
v3,8092879,qrd_top,SIGNOFF PASS (--release),25.4,0,9.6,,0,,,r16-release.rst
v3,8092879,qrd_top_eco,SIGNOFF PASS (--release),25.4,0,9.6,,0,,,r16-release.rst
m1,96a0dd0,qrd_lane,GDS,43.2,0,6.4,,,74697,,p1-power-recovery.rst
m1,96a0dd0,qrd_staging,GDS,6.5,0,6.2,,,21190,,p1-power-recovery.rst
m1,96a0dd0,qrd_top,GDS,25.7,0,9.6,,,2810,,p1-power-recovery.rst
c1,c225da5,qrd_lane,clock tree,10.4,0,5.5,,,71919,,p1-power-recovery.rst
r17,3ebf835,qrd_lane,GDS,34.4,0,4.7,,,73325,,p1-power-recovery.rst
r17,3ebf835,qrd_staging,GDS,6.5,0,6.2,,,21190,,p1-power-recovery.rst
m2,a6731a8,qrd_lane,clock tree,10.4,0,6.0,,,70467,,p1-power-recovery.rst
r18,f114097,qrd_lane,GDS,41.0,0,6.1,,,71509,,p1-power-recovery.rst
r18,f114097,qrd_staging,GDS,6.5,0,6.2,,,21190,,p1-power-recovery.rst
r18,f114097,qrd_top,GDS,33.6,0,9.7,,,2809,,p1-power-recovery.rst
t1,0472320,qrd_lane,GDS,41.0,0,6.1,,,71509,,p1-power-recovery.rst
r20,d2275a3,qrd_lane,GDS,41.0,0,6.1,,,71509,,r28-eco-route-channels.rst
r20,d2275a3,qrd_staging,GDS,4.3,0,6.2,,,21190,,r28-eco-route-channels.rst
r20,d2275a3,qrd_lane_eco,GDS,39.9,0,7.3,,,71688,,r28-eco-route-channels.rst
r28,b2d1a6f,qrd_lane,GDS,41.0,0,6.1,,,71509,,r28-eco-route-channels.rst
r28,b2d1a6f,qrd_staging,global route (stage 9 did not end),,,,,,,,r28-eco-route-channels.rst
r28s,0d7b997,qrd_staging,stage 11 (global route congestion),-101.4,,-7.4,,,,,r28-eco-route-channels.rst
r30,0f59231,qrd_lane,GDS,39.0,0,6.9,,,71973,9634.6,r31-channel-budgets.rst
r30,0f59231,qrd_staging,GDS,4.3,0,6.2,,,21190,2512.7,r31-channel-budgets.rst
r30,0f59231,qrd_lane_eco,GDS,37.7,0,8.3,,,72152,9656.5,r31-channel-budgets.rst
r31a,6e00d49,qrd_staging,stage 12 (GRT-0116 in round two),3.0,,0.5,,,,,r31-channel-budgets.rst
r31,513849c,qrd_staging,GDS,3.1,0,10.0,,,21836,2564.0,r31-channel-budgets.rst
r32,2dc0738,qrd_lane,GDS,39.0,0,6.9,,,71973,9634.6,r32-eco-route.rst
r32,0ca48c2,qrd_staging,GDS,3.1,0,10.0,,,21836,2564.0,r32-eco-route.rst
r32,0ca48c2,qrd_top,GDS,41.6,0,10.1,,,2809,534.7,r32-eco-route.rst
r32a,0ca48c2,qrd_lane_eco,GDS (sign-off routing: 158 violations),38.6,0,6.8,,,72152,9656.5,r32-eco-route.rst
r32,fa79f22,qrd_lane_eco,GDS,37.9,0,6.7,,,72152,9656.5,r32-eco-route.rst
