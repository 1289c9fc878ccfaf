# --------------------------------------------------------------
# resize.tcl    Setup repair of the placed netlist
# --------------------------------------------------------------

# The top's long nets (resets to the port registers at the far ends
# of both arms) leave the design repair with chains of small buffers
# that miss recovery; a setup pass sizes them before legalisation.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
