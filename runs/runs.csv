run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
first-placement,scan stitch after detailed placement,0.686,0.000,-0.654,n/a,n/a,2522721,runs/first_placement.rst
placement-tcont8,scan stitch after detailed placement,0.594,0.000,-0.656,n/a,n/a,2346184,runs/placement_tcont8.rst
