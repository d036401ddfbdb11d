run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place-01,2026-12-21,5fc9d6f,place,-3210.9,-40008.3,-2.2,0,,56290
place-02,2026-12-21,41e0a1a,place,-27.7,-247.4,0.3,0,,56573
place-03,2026-12-21,41e0a1a,place,-45.2,-154.8,0.8,0,,56588
place-04,2026-12-21,b9f5388,place,-23.0,-32.0,-7.3,0,,54740
cts-01,2026-12-21,2d78647,cts,-35.6,-376.8,6.4,,,56233
route-01,2026-12-21,2d78647,route,-6.0,-6.0,-9.0,1796,22,56233
route-02,2026-12-21,b07729d,route,-9.6,-9.6,2.4,2,0,56969
signoff-01,2026-12-21,b9f5388,signoff,-17.1,-17.1,-40.2,2,3,56969
route-03,2026-12-21,7a4194a,route,-1.7,-1.7,-4.1,1,0,57193
route-04,2026-12-21,6cd0345,route,-13.1,-50.5,7.2,2,,
route-05,2026-12-21,55fa424,route,11.4,0.0,7.6,2,0,57392
route-06,2026-12-21,64e986e,route,24.8,0.0,7.6,7,0,57098
signoff-02,2026-12-21,64e986e,signoff,26.3,0.0,7.5,7,0,57098
signoff-03,2026-12-21,8979b48,route,-10.4,-41.6,8.3,1,0,57261
route-07,2026-12-21,156b9ca,route,6.0,0.0,7.7,5,0,57357
signoff-04,2026-12-21,156b9ca,signoff,9.4,0.0,7.6,5,0,57357
exp-sel,2026-12-21,5504713,route,-3.2,-10.4,8.7,1,0,
exp-slice3,2026-12-22,1ec3622,route,18.2,0.0,8.3,2,0,
signoff-05,2026-12-21,cc94581,signoff,9.4,0.0,7.6,5,0,57357
route-08,2026-12-22,eb0d1c9,route,18.2,0.0,8.3,2,0,57303
signoff-06,2026-12-22,eb0d1c9,signoff,20.3,0.0,8.1,2,0,57303
exp-clone,2026-12-22,67282cd,route,15.0,0.0,7.0,7,0,
exp-clk57,2026-12-22,67282cd,route,31.4,0.0,7.6,2,0,
exp-rd90,2026-12-22,67282cd,route,4.4,0.0,8.2,3,0,
exp-rd80,2026-12-22,67282cd,route,21.2,0.0,9.2,0,0,
exp-rd90-clone,2026-12-22,67282cd,route,3.3,0.0,8.7,1,0,
exp-rd85-clone,2026-12-22,67282cd,route,9.8,0.0,7.5,1,0,
exp-rd90s-clone,2026-12-22,67282cd,route,21.4,0.0,7.5,1,0,
signoff-08,2026-12-22,586f224,signoff,20.3,0.0,8.1,2,0,57303
signoff-09,2026-12-22,bc8bdfd,signoff,20.3,0.0,8.1,2,0,57303
release-1.0,2026-12-22,85ee2c3,signoff,20.3,0.0,8.1,2,0,57303
exp-spread,2026-12-22,2ec9b96,route,13.7,0.0,8.7,35,0,
exp-m5,2026-12-22,2ec9b96,route,10.6,0.0,7.8,2,0,
exp-m5-spread,2026-12-22,2ec9b96,route,10.2,0.0,8.2,0,0,
exp-m5-spread2,2026-12-22,2ec9b96,route,7.8,0.0,9.0,10,0,
exp-m5-spread2-s7,2026-12-22,2ec9b96,route,14.1,0.0,9.0,1,0,
exp-apart,2026-12-22,2ec9b96,route,10.0,0.0,8.5,13,0,
exp-apart-s7,2026-12-22,2ec9b96,route,15.4,0.0,7.7,0,0,
route-10,2026-12-22,655881c,route,21.9,0.0,7.4,0,0,
exp-rd-s7,2026-12-22,655881c,route,5.4,0.0,8.0,0,0,
exp-rd-s3,2026-12-22,655881c,route,0.9,0.0,9.1,0,0,
signoff-10,2026-12-23,655881c,signoff,25.2,0.0,7.2,0,0,58313
release-1.1,2026-12-23,6bd4f61,signoff,,,,0,,58313
release-1.1,2026-12-23,0ec3854,signoff,25.2,0.0,7.2,0,0,58313
exp-pad,2026-12-23,1a83934,route,14.8,0.0,5.1,0,0,
exp-chain,2026-12-23,1a83934,route,27.0,0.0,7.4,0,0,
exp-both,2026-12-23,1a83934,route,18.2,0.0,5.3,0,0,
exp-skew,2026-12-23,1a83934,route,18.2,0.0,5.3,0,0,
exp-slew,2026-12-23,1a83934,route,8.6,0.0,6.0,2,0,
exp-fields,2026-12-23,1a83934,route,9.5,0.0,5.4,4,0,
exp-map-clock,2026-12-23,1a83934,route,19.4,0.0,5.4,2,0,
exp-margin,2026-12-23,1a83934,route,0.1,0.0,6.3,1,0,
exp-fields-30,2026-12-23,1a83934,route,6.6,0.0,5.6,5,0,
exp-hb,2026-12-23,c1a38de,route,21.3,0.0,5.2,0,0,
exp-fields-hb,2026-12-23,c1a38de,route,10.1,0.0,5.2,7,0,
exp-route-margin,2026-12-23,c1a38de,route,14.7,0.0,6.0,2,0,
route-11,2026-12-23,c1a38de,route,35.7,0.0,5.2,0,0,
signoff-11,2026-12-23,587889c,signoff,37.9,0.0,4.8,0,0,56722
exp-recover,2026-12-23,587889c,route,35.7,0.0,5.2,2,0,
exp-chain-3,2026-12-23,b4ef422,route,21.8,0.0,5.3,1,0,
exp-vt,2026-12-23,96ea147,power,35.1,0.0,5.2,0,0,56722
signoff-12,2026-12-23,b2142f2,signoff,31.7,0.0,4.6,0,0,56722
release-1.2,2026-12-23,75cdbf4,signoff,31.7,0.0,4.6,0,0,56722
exp-relayout,2026-12-24,62ef3cd,route,-6.9,-18.2,5.1,10,0,
exp-fence-unit,2026-12-24,62ef3cd,route,22.6,0.0,5.4,9,0,
exp-fence-wide,2026-12-24,62ef3cd,route,18.2,0.0,5.2,5,0,
exp-fence-regs,2026-12-24,62ef3cd,route,9.6,0.0,6.1,1,0,
exp-route85,2026-12-24,62ef3cd,route,14.9,0.0,5.4,0,0,56874
exp-margin30,2026-12-24,62ef3cd,route,0.2,0.0,5.6,1,0,
exp-route-margin30,2026-12-24,62ef3cd,route,2.5,0.0,5.3,0,0,
exp-skew45,2026-12-24,62ef3cd,route,1.2,0.0,5.9,0,0,
exp-route85-last,2026-12-24,62ef3cd,route,20.6,0.0,5.4,0,0,
route-12,2026-12-24,dfcc26c,route,20.8,0.0,5.9,0,0,56641
signoff-13,2026-12-24,e662200,signoff,13.3,0.0,3.8,0,0,56641
exp-vt-setup,2026-12-24,6cb67de,power,29.3,0.0,5.7,0,0,
exp-vt-setup-regs,2026-12-24,9b05867,power,33.2,0.0,5.1,0,0,
signoff-14,2026-12-24,ca542af,signoff,25.5,0.0,3.8,0,0,56641
release-1.3,2026-12-24,bb184ff,signoff,25.5,0.0,3.8,0,0,56641
