run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
rast_tile-1,tile,signoff,50.8,0,8.5,0,0,3192.6,21d0a55,first routed tile; electrical fails on 4 unbuffered ports; bench runs stop on the top's reset
rast_tile-2,tile,signoff,50.7,0,6.4,0,0,3188.2,940cf1e,every port buffered; electrical passes; IR drop 1.45% against 1%
rast_tile-3,tile,signoff,45.3,0,6.9,0,0,3197.3,f40df68,clock slew aim 38 ps; worst tree pin 51.9 ps at the slow corner; fails only ir (1.42%) on the layout
rast_tile-4,tile,power and ir,35.4,0,8.9,0,0,,f40df68,M5 straps on a 2.7 um pitch in a copy of the tree; IR drop 0.79%; figures from the router
