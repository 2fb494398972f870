#!/usr/bin/env bash
# Synthesis of each engine alone with the slow Liberty, then OpenSTA on the netlist.
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/engines}/synth"
liberty="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
engines="${ENGINES:-sp_engine mr_engine cu_engine}"

for tool in yosys sta; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL missing tool $tool" >&2
        exit 1
    fi
done
if [ ! -f "$liberty" ]; then
    echo "FAIL missing $liberty" >&2
    exit 1
fi

rtl="rtl/gander_pkg.sv rtl/qe_table.sv rtl/byte_feed.sv rtl/mq_decoder.sv rtl/context_states.sv"
rtl="$rtl rtl/neighbour_counts.sv rtl/zc_context.sv rtl/sc_context.sv rtl/column_window.sv"

cd "$root"
mkdir -p "$build"
export TMPDIR=/tmp

for top in $engines; do
    netlist="$build/$top.v"
    yosys -q -l "$build/$top.yosys.log" -p "
        read_slang $rtl rtl/$top.sv --top $top
        hierarchy -top $top
        chformal -remove
        synth -top $top -flatten
        dfflibmap -liberty $liberty
        abc -D 8000 -liberty $liberty -script +strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf,-D,8000;&put;buffer,-p;upsize,-D,8000;dnsize,-D,8000
        opt_clean -purge
        hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
        stat -liberty $liberty
        write_verilog -noattr $netlist
    "

    sta -no_init -exit > "$build/$top.sta.log" 2>&1 <<EOF
read_liberty $liberty
read_verilog $netlist
link_design $top
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay 1.5 -clock clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 1.5 -clock clk [all_outputs]
set_load 0.01 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 [delete_from_list [all_inputs] [get_ports clk]]
set data_inputs [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
group_path -name internal -from [all_registers] -to [all_registers]
group_path -name inputs -from \$data_inputs
group_path -name outputs -to [all_outputs]
report_checks -path_delay max -group_path_count 1 -format full -digits 3 -fields {net fanout}
foreach group {internal inputs outputs} {
    set path [lindex [find_timing_paths -path_group \$group -path_delay max] 0]
    puts "slack \$group [format %.3f [get_property \$path slack]]"
}
EOF

    cells=$(grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$" "$build/$top.yosys.log" | tail -1 | awk '{print $1}')
    area=$(grep -E "Chip area" "$build/$top.yosys.log" | tail -1 | awk '{print $NF}')
    flops=$(grep -E " sg13g2_(s?df|dl)" "$build/$top.yosys.log" | awk '{s+=$1} END {print s+0}')
    slacks=$(grep -E "^slack " "$build/$top.sta.log" | awk '{printf "%s=%s ", $2, $3}')
    if [ -z "$slacks" ]; then
        echo "FAIL no timing report for $top, see $build/$top.sta.log" >&2
        exit 1
    fi
    echo "$top cells=$cells flops=$flops area=$area slack: $slacks"
done
