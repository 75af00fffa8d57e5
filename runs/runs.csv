run,commit,stage reached,positions,cells,setup WNS ps (SS),setup TNS ps (SS),hold WNS ps (FF),overflow,DRC,area um2,record
r01,4de1381,synthesis,9,35788,,,,,,18711,r01_sizing.rst
r02,6242295,placement,15,50385,-31.6,-59.8,-8.8,,,22218,r02_first_placement.rst
r03,2f3b1ea,placement with scan chains,15,50385,-37.0,-152.1,-8.5,,,,r03_scan_stitching.rst
r04,278a024,mutants (seeds 1 and 2),15,,,,,,,,r04_mutants.rst
r05,e260935,final and whole sign-off,15,50375,+39.8,0,+11.3,0,0,22898,r05_clock_tree_and_routing.rst
r06,e260935,sign-off from a clean checkout (SIGNOFF PASS),15,50375,+39.8,0,+11.3,0,0,22898,r06_signoff.rst
