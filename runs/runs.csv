stage,level,run,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,hold_cells,notes
place,dot_tile,no_fanout_limit,a718ccf,-4473.4,-7137143.3,-60.7,,,4144.1,30768,0,LVT RVT SLVT; scan_en buffered as a chain
place,dot_tile,fanout_limit,a718ccf,-261.8,-222352.4,-60.7,,,4084.1,30767,0,max fanout 24; no setup repair
place,dot_tile,speed_lrs,a718ccf,-7.4,-68.1,-60.7,,,4084.8,30767,0,ABC speed script; LVT RVT SLVT; logic WNS +30.1
place,dot_tile,area_lrs,a718ccf,-8.9,-56.6,-60.7,,,5069.3,41975,0,ABC area script; LVT RVT SLVT; SLVT 33.5% over the cap; logic WNS +164.2
place,dot_tile,speed_ls,a718ccf,-17.4,-703.9,-60.7,,,4056.2,30392,0,ABC speed script; LVT SLVT; chosen; logic WNS +69.1; SLVT 26.7%
place,dot_tile,columns_15,3773e10,-1.4,-3.7,-60.7,,,3817.4,28685,0,COLUMNS 15; speed script; LVT SLVT; logic WNS +63.3; SLVT 18.0%
place,dot_engine,16col_south54,uncommitted,-514.5,-1485995.5,-2.2,,,5628.3,37475,0,16 columns; LVT RVT SLVT; die 173.2 x 489.2; 41.2% as defined; placer 65.2%
place,dot_engine,16col_south60,uncommitted,-604.7,-665735.6,-6.7,,,5629.6,37448,0,16 columns; LVT RVT SLVT; die 173.2 x 495.5; 37.5% as defined; placer 57.8%
place,dot_engine,15col_south54,uncommitted,-661.1,-1432282.8,-9.0,,,5673.9,38198,0,15 columns; LVT SLVT; die 164.2 x 489.2; 44.0% as defined; placer 72.5%; worst path the shared valid line
place,dot_engine,15col_south60,uncommitted,-361.5,-1334724.9,-8.8,,,5578.4,37877,0,15 columns; LVT SLVT; die 164.2 x 495.5; 40.5% as defined; placer 64.1%; chosen; 7474 of 7591 failing endpoints are scan_en
