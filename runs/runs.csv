run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
rast_tile-1,tile,signoff,50.8,0,8.5,0,0,3192.6,21d0a55,first routed tile; electrical fails on 4 unbuffered ports; bench runs stop on the top's reset
rast_tile-2,tile,signoff,50.7,0,6.4,0,0,3188.2,940cf1e,every port buffered; electrical passes; IR drop 1.45% against 1%
rast_tile-3,tile,signoff,45.3,0,6.9,0,0,3197.3,f40df68,clock slew aim 38 ps; worst tree pin 51.9 ps at the slow corner; fails only ir (1.42%) on the layout
rast_tile-4,tile,power and ir,35.4,0,8.9,0,0,,f40df68,M5 straps on a 2.7 um pitch in a copy of the tree; IR drop 0.79%; figures from the router
rast_tile-5,tile,recovery,14.8,0,4.2,0,0,3208,0705d95,Vt recovery on the routed tile; RVT 65.9 to 84.7%; leakage 12.4 to 6.6 uW; sign-off slack electrical power only
haro_rast-4,top,recovery,14.1,0,16.6,0,0,55580,d090aff,Vt recovery on the first routed top; RVT 95.6 to 98.7%; router figures; no sign-off run
