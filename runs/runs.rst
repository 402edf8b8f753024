====
Runs
====

The next table lists every run of the layout flow that decided something.
Timing is at the slow corner (1.08 V, 125 C) with ideal clocks and
placement parasitics. Overflow and DRC count need routing, which no run has
reached yet.

============  =============  =======  =====================  ==============  ========  ========  ==========  ==============================
run           level          stage    WNS (ns)               TNS (ns)        hold      overflow  DRC count   area (cells, um2)
============  =============  =======  =====================  ==============  ========  ========  ==========  ==============================
sizing        vbf_partition  synth    +1.49 (no wires)       0               not run   -         -           35,620 inst, 1.240 mm2 chip
place-1       vbf_partition  place    -6.998 (-0.729 real)   -16.52          not run   -         -           493,530 um2 cells, 52.00%
place-1       vbf_top        place    -6.613                 -228.4          not run   -         -           630,655 um2 cells, 58.08%
place-2       vbf_partition  place    +0.472                 0               not run   -         -           493,530 um2 cells, 52.00%
place-2       vbf_top        place    -0.126                 -0.359          not run   -         -           634,361 um2 cells, 58.42%
============  =============  =======  =====================  ==============  ========  ========  ==========  ==============================

Records: synthesis_sizing.rst (sizing) and placement.rst (place-1 and
place-2).
