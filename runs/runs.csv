run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synthesis_vt,synth,,,,,,10166,LVT RVT SLVT in synthesis gave 26.2% SLVT cells; SLVT left out of synthesis from then on
first_placement,place,0.9,0,-0.1,0,,14291,func SDC at SS with ideal clocks; hold at FF with ideal clocks; overflow from a global route of the placed cells
