run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2
first-synthesis,synthesis,3,0,,,,4905
place-1,placement,12.9,0.0,25.8,,,5557
place-2,placement,10.8,0.0,23.5,,,5557
place-3,placement,-12.4,-12.4,26.2,,,5571
