run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
partial-open,place,-1.446,-326.047,-0.668,-,-,2735278,107104
partial-lane-strips,place,-3.152,-382.348,-0.659,-,-,-,-
partial-converter-bands,place,-1.782,-74.713,-0.646,-,-,2731361,106731
partial-taps3,place,-1.760,-60.414,-0.618,-,-,2402634,85720
partial-taps4,place,-1.051,-73.941,-0.649,-,-,2832920,116431
