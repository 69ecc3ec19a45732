run,level,stage reached,WNS placed (ns),TNS placed (ns),WNS global route (ns),TNS global route (ns),hold,global-route overflow,DRC,design area (um2),utilization,record,note
head-1,ssv_head,global route,-1.40,-2.51,-1.91,-992.19,not timed,0,not routed,1265374,59%,head_place_supply_and_setup.rst,first run on the RTL; CI check found 14098 supply pins on no net
head-2,ssv_head,global route,0.00,0.00,-2.45,-471.59,not timed,0,not routed,1265083,58%,head_place_supply_and_setup.rst,repair_timing after detailed placement; global_connect
head-3,ssv_head,global route,0.00,0.00,-0.07,-0.08,not timed,0,not routed,1266501,58%,head_place_detours.rst,repair at global route; checks passed
top-1,ssv_top,synthesis,,,,,,,,,,top_synthesis.rst,floorplan stopped on black-box parameters (STA-0171)
head-4,ssv_head,global route,0.00,0.00,-0.38,-1.47,not timed,,not routed,1244521,59%,head_north_region.rst,newer RTL; north region 40% of the free height; stopped after repair because its script was edited while it ran
