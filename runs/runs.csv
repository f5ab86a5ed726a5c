run,commit,stage reached,mode,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,cell_area_um2,record
first_synthesis,41003c2,synthesis,func,-0.131,,-0.589,,,428000,runs/first_synthesis.rst
first_placement,4e834b1,placement,func,0.715,0,,1722,,540366,runs/first_placement.rst
first_placement,4e834b1,placement,shift,0.825,0,,1722,,540366,runs/first_placement.rst
route_17,faa883e,signoff timing,func,-1.26,-4.5,0.085,39,,567000,runs/layout_to_gds.rst
route_19,faa883e,decks,,,,,,4769 back end and 1032 wells,567000,runs/layout_to_gds.rst
route_22,faa883e,signoff timing,func,0.102,0,0.086,245,,567000,runs/layout_to_gds.rst
whole_signoff,97e1e29,signoff,func,0.220,0,0.011,,4 density rules,568996,runs/whole_signoff.rst
drc_new_fill,bb5e3a2,drc only,,,,,,0,,runs/whole_signoff.rst
whole_signoff_2,5995ea8,signoff,func,0.220,0,0.011,,0,568996,runs/whole_signoff.rst
whole_signoff_3,012c49e,signoff (stopped in drc),func,-0.020,-0.020,,,,,runs/second_review.rst
eco_setup_aware,100b3ca,signoff timing,func,0.304,0,0.081,,,,runs/second_review.rst
whole_signoff_4,100b3ca,signoff,func,0.304,0,0.081,,1 fill width (M2Fil.a2),569987,runs/second_review.rst
