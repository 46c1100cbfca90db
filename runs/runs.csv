run,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2,record
first_synthesis_lanes4,synthesis,-68.7,-15210.7,not timed,not run,not run,17543.4,runs/first_synthesis.rst
first_synthesis_lanes2,synthesis,-93.7,-8991.7,not timed,not run,not run,16902.6,runs/first_synthesis.rst
P00,detailed placement,-200.2,-2951,not timed,not measured,not run,19171,runs/placement_01_repair.rst
P01,detailed placement,-143.3,-323.6,not timed,not measured,not run,19201,runs/placement_01_repair.rst
P02,detailed placement,21.5,0,not timed,not measured,not run,19216,runs/placement_01_repair.rst
P03,detailed placement,52.4,0,not timed,4,not run,19250,runs/placement_02_out_ready.rst
P04,detailed placement,39.7,0,not timed,5,not run,19306,runs/placement_03_slvt.rst
