run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
r01,synthesis,,,,,,11128,"LANES 8; 40,266 cells; area with macros; estimate met 941 ps"
r02,detail_place,0.0110,0.0,-0.0076,0,,12227,"LANES 8; ideal clocks; hold before the tree; overflow from a trial global route; not routed"
