run,date,commit,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,cells,note
p01,2026-12-20,uncommitted,detailed placement,-131.9,-2007.9,20.9,n/a,n/a,,,stand-in copies of units that did not yet compile; first pass of the floorplan and scan scripts
p02,2026-12-20,uncommitted,detailed placement,-109.0,-4120.2,19.4,n/a,n/a,,,first placement of the real RTL at 16 receive lanes; crossing exceptions on swapped flops lost
p03,2026-12-20,uncommitted,detailed placement,-83.8,-3269.6,21.2,n/a,n/a,,,setup repair after detailed placement added; exceptions still lost
p04,2026-12-20,uncommitted,detailed placement,76.2,0.0,21.3,n/a,n/a,,,constraints read again after the scan swap; the flow still timed the lockup crossing (-119 ps inside repair)
p05,2026-12-20,uncommitted,detailed placement,41.3,0.0,21.8,n/a,n/a,,,lockup crossing cut by a false path; early check failed on the crossing bound and on scan_in
p06,2026-12-20,uncommitted,detailed placement,62.5,0.0,21.4,n/a,n/a,,,crossing bounded by set_max_delay; repair had used 27000 barred cells; early check failed on scan_in in func mode
p07,2026-12-20,uncommitted,detailed placement,49.8,0.0,16.9,n/a,n/a,11102.0,67235,12 receive lanes; barred cells kept out of repair; scan_in bounded in func mode; early check passes in both modes; rebuilt from an empty build with the same figures
