yosys -import

set top gander_t1d
set build $::env(BUILD_DIR)
set liberty $::env(CELL_LIB)
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1}
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]

# READ
read_liberty -lib $liberty
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}
read_slang --top $top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC
synth -top $top -flatten -run :fine
synth -top $top -run fine:check -noabc
opt -purge

# Flip-flops take the name of the register bit they hold, so that equivalence pairs them by name.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap -liberty $liberty {*}$dont_use_args
opt

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
# ABC's own delay script with the clock target. The area-recovery script with Kogge-Stone adders gave 110,000
# logic cells, over the size limit of 93,000.
abc -liberty $liberty {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PS)

setundef -zero
splitnets
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# CHECKS
tee -o $build/reports/1_synth_check.txt check
check -assert -mapped
tee -o $build/reports/1_synth_stat.txt stat -liberty $liberty {*}[concat {*}[lmap lib $::env(MACRO_LIBS) { list -liberty $lib }]]

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
