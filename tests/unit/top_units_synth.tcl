# Unit synthesis for size and timing estimates

yosys -import

set unit $::env(UNIT)
set rtl $::env(ROOT)/rtl
set liberty $::env(LIBERTY)

# Read the cell library and the units
read_liberty -lib $liberty
read_slang $rtl/qrd_pkg.sv $rtl/qrd_ingest.sv $rtl/qrd_scheduler_arbiter.sv $rtl/qrd_scheduler.sv --top $unit

# Map to sky130_fd_sc_hd at the slow corner, buffered and sized by ABC for 8 ns
synth -top $unit -flatten
dfflibmap -liberty $liberty -dont_use *lpflow* -dont_use *edfx*
set constr $::env(BUILD)/$unit.abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $handle "set_load 0.005"
close $handle
abc -liberty $liberty -dont_use *lpflow* -constr $constr -D 5000
opt_clean -purge

# Report and write
tee -o $::env(BUILD)/$unit.stat.txt stat -liberty $liberty
check -assert
write_verilog -noattr $::env(BUILD)/$unit.synth.v
