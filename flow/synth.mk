# Synthesis settings

export SYNTH_HDL_FRONTEND = slang
# The flow's steps, with adders that can be held out of the adder map
export SYNTH_SCRIPT = $(QRD_ROOT)/flow/synth.tcl
# Flat: kept module edges made ABC map the carry-save trees level by level
# into slow nand2 chains (runs/top_place_flat.rst)
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12120
export TIE_SEPARATION = 0
export SYNTH_MINIMUM_KEEP_SIZE = 2000

# Keep the netlist to flops that have a scan twin of the same kind.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 \
  sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__dfxbp_2 sky130_fd_sc_hd__dfrbp_1 sky130_fd_sc_hd__dfrbp_2 \
  sky130_fd_sc_hd__dfsbp_1 sky130_fd_sc_hd__dfsbp_2 sky130_fd_sc_hd__dfbbp_1 sky130_fd_sc_hd__dfbbn_1 \
  sky130_fd_sc_hd__dfbbn_2 sky130_fd_sc_hd__dfrtn_1 sky130_fd_sc_hd__sedfxtp_1 sky130_fd_sc_hd__sedfxtp_2 \
  sky130_fd_sc_hd__sedfxtp_4 sky130_fd_sc_hd__sedfxbp_1 sky130_fd_sc_hd__sedfxbp_2

