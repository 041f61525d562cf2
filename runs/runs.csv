run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
lpm_slice-1-read-path,lpm_slice,,place,-0.131,-0.772,,,,499548,"intermediate RTL at 1339.2 um; read registers fixed at DOUT and A_DOUT limit corrected, from -0.903 ns"
lpm_slice-2-channels,lpm_slice,,grt,0.362,0.000,-0.337,0,,469315,"bank module kept in place; flat synthesis gave -0.627 ns and 3065 congestion markers"
lpm_slice-3-width,lpm_slice,,grt,0.362,0.000,-0.337,0,,469315,"width 1502.4 um for 61.6% utilization; 1339.2 um gave 77.3%"
lpm_slice-4-grid,lpm_slice,,grt,0.376,0.000,-0.369,0,,471007,"TopMetal1 step 38.31 um gave a worst drop of 3.7 mV on VSS at 64 mW typical, against 25.5 mV at 76.62 um"
lpm_slice-r8,lpm_slice,,grt,0.376,0.000,-0.369,0,,471007,"no overflow in the pin channels; SRAM input hold -0.153 ns fast and -0.369 ns slow; 38 delay cells ahead of SRAM inputs"
