yosys -import

# The SRAM macros and the clock gate stay black boxes here, and the simulator takes their models.
set top $::env(ELABORATE_TOP)
set slang_args [list --compat=vcs --ignore-assertions --top $top]
foreach module {fakeregfile_128x64 fakeram7_256x32 ICGx1_ASAP7_75t_R} {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(ELABORATE_FILES) {*}$::env(ELABORATE_MODELS)
hierarchy -check -top $top

# Processes become multiplexers and flops, and nothing is optimized, so every register still starts at X. Note that
# an if on an X condition now gives X wherever its branches differ, where a simulation of the source takes the else
# branch, so this form is the more pessimistic of the two.
yosys proc
bwmuxmap
bmuxmap
demuxmap
opt_clean
check -assert
write_verilog -noattr $::env(ELABORATE_OUT)
