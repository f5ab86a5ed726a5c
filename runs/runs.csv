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
trial_1,c622896 + working tree,signoff timing,func,0.314,0,-0.546,,,,runs/closure.rst
trial_2,c622896 + working tree,signoff timing,func,-1.015,-1.015,-0.198,,,,runs/closure.rst
trial_3,c622896 + working tree,signoff timing,func,0.088,0,0.092,,,575020,runs/closure.rst
release_1.0,6475e8b,signoff,func,0.088,0,0.092,,0,575020,runs/closure.rst
release_1.1,159d546,signoff,func,0.088,0,0.092,,0,575007,runs/release_1_1.rst
trial_b12,b3b2b58,signoff timing,func,0.280,0,0.087,,,,runs/release_1_2.rst
trial_t1,b3b2b58 + working tree,signoff timing,func,-0.222,-0.409,-0.322,,,,runs/release_1_2.rst
trial_t2,3bb4ac6 + working tree,signoff timing,func,0.165,0,0.073,,,,runs/release_1_2.rst
trial_t4,3bb4ac6 + working tree,signoff timing,func,0.178,0,0.090,,,,runs/release_1_2.rst
trial_t5,dfd432c + working tree,signoff timing,func,0.235,0,0.090,,,,runs/release_1_2.rst
trial_t6,1413621 + working tree,signoff timing,func,-0.044,,0.084,,,,runs/release_1_3.rst
trial_t8,13a2270 + working tree,signoff timing,func,0.063,,0.090,,,,runs/release_1_3.rst
trial_t10,8c55fae + working tree,signoff timing,func,0.069,,0.093,,,,runs/release_1_3.rst
trial_t11,f522383 + working tree,signoff timing,func,0.161,,0.092,,,,runs/release_1_3.rst
release_8e11ca9,8e11ca9,whole signoff,func and shift,0.203,,-1.074,,pass,568083,runs/release_1_3.rst
trial_t12,2ba4236,signoff timing,func and shift,0.099,,0.083,,,,runs/release_1_3.rst
release_2ba4236,2ba4236,whole signoff,func and shift,0.099,,0.083,,pass,569508,runs/release_1_3.rst
trial_t13,2ba4236 + capture 0.9,signoff timing,func and shift,0.028,,0.089,,,,runs/release_1_3.rst
study_period_slow_typ,66e1f08 on 293c9da layout,switching check,whole period,,,,,,,runs/release_1_3.rst
release_293c9da,293c9da,whole signoff,func and shift,0.028,,0.089,,pass,569825,runs/release_1_3.rst
trial_u1,working tree (new receivers),signoff timing,func ring inputs,0.267,,-0.459,,,,runs/release_1_4.rst
trial_u2,working tree (no balancing buffers),signoff timing,func ring inputs,0.214,,0.044,,,,runs/release_1_4.rst
trial_u3,working tree (scan order),signoff timing,func ring inputs,0.230,,0.032,,,,runs/release_1_4.rst
trial_u4,working tree (port registers behind pads),signoff timing,func ring inputs,0.071,,0.054,,,,runs/release_1_4.rst
trial_u5,working tree (sender shaper two pairs),signoff timing,func ring inputs,0.059,,0.080,,,,runs/release_1_4.rst
trial_u6,working tree (receiver shaper),signoff timing,func ring inputs,0.113,,-0.175,,,,runs/release_1_4.rst
trial_u7,working tree (address a pulse ahead),signoff timing,func ring inputs,0.138,,0.026,,,,runs/release_1_4.rst
trial_u8,working tree (port register clock branch),signoff timing,func ring inputs,-0.109,,0.123,,,,runs/release_1_4.rst
trial_u9,working tree (NAND4 store clock),signoff timing,func ring inputs,0.258,,0.006,,,,runs/release_1_4.rst
trial_u10,working tree (gate three buffers up),signoff timing,func ring inputs,0.267,,0.014,,,,runs/release_1_4.rst
trial_u11,working tree (three pairs; gate four up),signoff timing,func ring inputs,0.119,,0.004,,,,runs/release_1_4.rst
release_f8b738c,f8b738c,whole signoff (stopped in own checks),func and shift,0.062,,0.014,,pass,,runs/release_1_4.rst
trial_u12,f8b738c + ring ceiling 2.8,signoff timing,func and shift,0.061,,0.014,,,,runs/release_1_4.rst
trial_u13,f8b738c + ring groups 0.87/1.27 and ceiling 2.8,signoff timing,func and shift,0.061,,0.014,,,,runs/release_1_4.rst
trial_v1,33d81d7 (working tree),signoff timing and crossings,func and shift,0.112,,0.007,,,567653,runs/release_1_5.rst
release_4f4af07,4f4af07,whole signoff,func and shift,0.112,,0.007,,pass,567653,runs/release_1_5.rst
trial_w1,RTL of a98024a with the flow of 101fc4e (working tree),signoff timing and crossings,func and shift,0.170,,0.056,,,,runs/release_1_6.rst
trial_w2,0247eca before 489d8e3 (working tree),signoff timing and crossings,func and shift,0.239,,0.056,,,563153,runs/release_1_6.rst
release_45c1019,45c1019,whole signoff,func and shift,0.239,,0.056,,pass,563153,runs/release_1_6.rst
trial_x1,RTL of aa8f595 with the flow of a95c953 (working tree),signoff timing and crossings,func and shift,0.138,,0.005,,,,runs/release_1_7.rst
trial_x2,trial_x1 with a ring setup floor in the routed repair (working tree),signoff timing and crossings,func and shift,0.144,,-0.037,,,,runs/release_1_7.rst
trial_x3,ring hold mode with a 0.1 ns floor (working tree),signoff timing and crossings,func and shift,0.025,,0.066,,,,runs/release_1_7.rst
trial_x4,57204b5 before d6f4cfa (working tree),signoff timing and crossings,func and shift,0.148,,0.027,,,567058,runs/release_1_7.rst
release_0d0eecc,0d0eecc,whole signoff,func and shift,0.148,,0.027,,pass,567058,runs/release_1_7.rst
trial_y1,d3e0912 before its commit (working tree),signoff timing and crossings,func and shift,0.187,,0.043,,,569370,runs/release_1_8.rst
release_d3e0912,d3e0912,whole signoff,func and shift,0.187,,0.043,,pass,569370,runs/release_1_8.rst
trial_z1,2e5aba8 before its commit (working tree),signoff timing and crossings,func and shift,-0.003,,0.061,,,,runs/release_1_9.rst
trial_z2,24cf57c before its commit (working tree; SETUP_ECO_MARGIN 0.25),layout only,func,,,,,,,runs/release_1_9.rst
trial_z3,24cf57c before its commit (working tree),signoff timing and crossings,func and shift,0.016,,0.061,,,574181,runs/release_1_9.rst
release_d063136,d063136,whole signoff,func and shift,0.016,,0.061,,pass,574181,runs/release_1_9.rst
