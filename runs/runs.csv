run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place-01,2026-12-21,5fc9d6f,place,-3210.9,-40008.3,-2.2,0,,56290
