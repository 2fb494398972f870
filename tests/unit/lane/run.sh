#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BENCH=$ROOT/tests/unit/lane
BUILD=${BUILD:-$ROOT/build/lane/unit}
THREADS=${THREADS:-3}
SRAM=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL=$ROOT/rtl

for tool in verilator python3; do
  command -v $tool >/dev/null || { echo "FAIL missing tool $tool"; exit 1; }
done
for model in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
             RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
  [ -f $SRAM/$model.v ] || { echo "FAIL missing SRAM model $model"; exit 1; }
done
STDCELL=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for model in sg13g2_stdcell sg13g2_udp; do
  [ -f $STDCELL/$model.v ] || { echo "FAIL missing cell model $model"; exit 1; }
done
STDCELL_MODELS="$STDCELL/sg13g2_udp.v $STDCELL/sg13g2_stdcell.v"
SRAM_MODELS="$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_256x16_c2_bm_bist.v
  $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

mkdir -p $BUILD
failures=0
runs=0
ONLY=${1:-}

# Copy an RTL file into the case folder with one textual fault; the pattern must exist.
inject() {
  local case=$1 file=$2 pattern=$3 replacement=$4
  mkdir -p $BUILD/$case/src
  if ! python3 - "$RTL/$file" "$BUILD/$case/src/$file" "$pattern" "$replacement" <<'PY'
import sys
source, target, pattern, replacement = sys.argv[1:]
text = open(source).read()
if text.count(pattern) != 1:
    sys.exit('pattern not found once in %s: %s' % (source, pattern))
open(target, 'w').write(text.replace(pattern, replacement))
PY
  then
    echo "FAIL $case: fault injection did not apply"
    exit 1
  fi
}

# Sources of a case, with injected copies taking the place of the RTL files.
sources() {
  local case=$1
  shift
  for file in "$@"; do
    if [ -f $BUILD/$case/src/$file ]; then
      echo $BUILD/$case/src/$file
    elif [ -f $RTL/$file ]; then
      echo $RTL/$file
    else
      echo $BENCH/$file
    fi
  done
}

# build CASE TOP OPTIONS FILES...
build() {
  local case=$1 top=$2 options=$3
  shift 3
  local log=$BUILD/$case/build.log
  mkdir -p $BUILD/$case
  rm -f $BUILD/$case/sim.*.log
  if ! timeout 900 verilator --binary --timing --assert -j $THREADS --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL $options \
      -Mdir $BUILD/$case/obj --top-module $top -o sim \
      $(sources $case "$@") $SRAM_MODELS >$log 2>&1; then
    echo "FAIL $case: build failed, see $log"
    return 1
  fi
}

# check CASE EXPECT ARGS... where EXPECT is pass, fail (bench verdict) or assert (an assertion fires)
check() {
  local case=$1 expect=$2
  shift 2
  if [ -n "$ONLY" ] && [[ $case != $ONLY* ]]; then
    return 0
  fi
  runs=$((runs + 1))
  local log=$BUILD/$case/sim.$runs.log
  local status=0
  timeout 600 $BUILD/$case/obj/sim "$@" >$log 2>&1 || status=$?
  local verdict=unknown
  if grep -q "Assertion failed" $log; then
    verdict=assert
  elif [ $status -eq 0 ] && grep -q "^PASS tb_" $log; then
    verdict=pass
  elif grep -q "^FAIL tb_" $log; then
    verdict=fail
  fi
  if [ $verdict = $expect ]; then
    echo "ok   $case ($expect)"
  else
    echo "FAIL $case: expected $expect, got $verdict (exit $status), see $log"
    failures=$((failures + 1))
  fi
}

# run CASE TOP OPTIONS EXPECT PLUSARGS FILES...
run() {
  local case=$1 top=$2 options=$3 expect=$4 plusargs=$5
  shift 5
  if [ -n "$ONLY" ] && [[ $case != $ONLY* ]]; then
    return 0
  fi
  if build $case $top "$options" "$@"; then
    check $case $expect $plusargs
  else
    failures=$((failures + 1))
  fi
}

MBIST="gander_pkg.sv sram_seg.sv sram_state.sv sram_bitplane.sv mbist.sv tb_mbist.sv"

# MEMORY BIST
run mbist_good tb_mbist "" pass "+expect_fail=000" $MBIST

inject mbist_bridge sram_bitplane.sv "dout <= mem_dout;" "dout <= {mem_dout[63:6], mem_dout[5] & mem_dout[4], mem_dout[4:0]};"
inject mbist_bridge sram_seg.sv "dout_a <= mem_dout_a;" "dout_a <= {mem_dout_a[31] | mem_dout_a[30], mem_dout_a[30:0]};"
inject mbist_bridge sram_state.sv "dout_a <= mem_dout_a;" "dout_a <= {mem_dout_a[15:10], mem_dout_a[9] & mem_dout_a[8], mem_dout_a[8:0]};"
run mbist_bridge tb_mbist "" pass "+expect_fail=111" $MBIST

inject mbist_mask_stuck_on sram_bitplane.sv ".A_BIST_BM   (bist_mask)" ".A_BIST_BM   (bist_mask | 64'h80)"
run mbist_mask_stuck_on tb_mbist "" pass "+expect_fail=100" $MBIST

inject mbist_mask_stuck_off sram_bitplane.sv ".A_BIST_BM   (bist_mask)" ".A_BIST_BM   (bist_mask & ~64'h40)"
run mbist_mask_stuck_off tb_mbist "" pass "+expect_fail=100" $MBIST

# Without the mask test a mask bit stuck on escapes, which is why the bit-plane macro has it.
inject mbist_mask_escape sram_bitplane.sv ".A_BIST_BM   (bist_mask)" ".A_BIST_BM   (bist_mask | 64'h80)"
run mbist_mask_escape tb_mbist "+define+NO_MASK_TEST" pass "+expect_fail=000" $MBIST

inject mbist_port_b sram_seg.sv "dout_b <= mem_dout_b;" "dout_b <= mem_dout_b & ~32'h8;"
run mbist_port_b tb_mbist "" pass "+expect_fail=001" $MBIST

# Port B reads the March background and then its complement, so a read bit stuck at the value
# that the background holds there fails too.
run mbist_port_b_odd_one tb_mbist "" pass "+expect_fail=011 +stuck_one=00000200" $MBIST
run mbist_port_b_even_zero tb_mbist "" pass "+expect_fail=011 +stuck_zero=00000004" $MBIST

# The bench must report a faulty macro that it was told is good.
inject mbist_bad_expectation sram_bitplane.sv "dout <= mem_dout;" "dout <= {mem_dout[63:6], mem_dout[5] & mem_dout[4], mem_dout[4:0]};"
run mbist_bad_expectation tb_mbist "" fail "+expect_fail=000" $MBIST

# MEMORY BIST WAITS FOR THE LANE
inject mbist_no_wait mbist.sv "          if (lane_idle) begin" "          if (1'b1) begin"
run mbist_no_wait tb_mbist "" fail "+expect_fail=000" $MBIST

# SEGMENT READER
SEG="gander_pkg.sv sync_fifo.sv sram_seg.sv seg_reader.sv tb_seg_reader.sv"
run seg_reader_random tb_seg_reader "" pass "+verilator+seed+1" $SEG
check seg_reader_random pass +verilator+seed+2 +desc_rate=90 +write_rate=100 +read_rate=100
check seg_reader_random pass +verilator+seed+3 +desc_rate=5 +write_rate=20 +read_rate=30
check seg_reader_random pass +verilator+seed+4 +desc_rate=50 +write_rate=100 +read_rate=10

# A read that passes the written pointer meets the write in the ring wrapper.
inject seg_reader_no_pointer seg_reader.sv "&& (written_gap[s] < 9'd256);" ";"
run seg_reader_no_pointer tb_seg_reader "" assert "+verilator+seed+1 +write_rate=20" $SEG

# Frees reported out of ring order must be caught.
inject seg_reader_free_order seg_reader.sv "assign free_select = order_head;" "assign free_select = free_pending[1];"
run seg_reader_free_order tb_seg_reader "" assert "+verilator+seed+1 +early_end=100" $SEG

inject seg_reader_bad_padding seg_reader.sv "32'hFFFF_FFFF : read_data" "32'hFFFF_FFFE : read_data"
run seg_reader_bad_padding tb_seg_reader "" fail "+verilator+seed+1" $SEG

# STATE LINK
LINK="gander_pkg.sv sync_fifo.sv sram_state.sv state_link.sv tb_state_link.sv"
run state_link_random tb_state_link "" pass "+verilator+seed+1" $LINK
check state_link_random pass +verilator+seed+2 +write_rate=100 +read_rate=100
check state_link_random pass +verilator+seed+3 +write_rate=100 +read_rate=15
check state_link_random pass +verilator+seed+4 +write_rate=10 +read_rate=100

check state_link_random pass +verilator+seed+5 +write_rate=100 +read_rate=10 +limit=100000

# Without the hold on a full SRAM, a writer more than 256 words ahead must be caught.
inject state_link_no_hold state_link.sv "assign in_ready   = (stored != 9'd256);" "assign in_ready   = 1'b1;"
run state_link_no_hold tb_state_link "" assert "+verilator+seed+5 +write_rate=100 +read_rate=10 +limit=100000" $LINK

inject state_link_wrong_data state_link.sv "assign write_data = in_word[15:0];" "assign write_data = in_word[16:1];"
run state_link_wrong_data tb_state_link "" fail "+verilator+seed+1" $LINK

# LANE CONTROLLER
CTRL="gander_pkg.sv sync_fifo.sv lane_ctrl.sv tb_lane_ctrl.sv"
CASES=$BUILD/lane_ctrl_cases.txt
if [ -z "$ONLY" ] || [[ lane_ctrl == $ONLY* ]]; then
  python3 $BENCH/lane_ctrl_cases.py $CASES --count 300 --seed 1 || { echo "FAIL lane_ctrl cases"; exit 1; }
fi
run lane_ctrl_model tb_lane_ctrl "" pass "+cases=$CASES +verilator+seed+1" $CTRL
check lane_ctrl_model pass +cases=$CASES +verilator+seed+2 +block_rate=100 +engine_rate=100
check lane_ctrl_model pass +cases=$CASES +verilator+seed+3 +block_rate=10 +engine_rate=20

inject lane_ctrl_last_plane lane_ctrl.sv "(pass_base + 6'd1 >= passes)" "(pass_base + 6'd1 > passes)"
run lane_ctrl_last_plane tb_lane_ctrl "" fail "+cases=$CASES +verilator+seed+1" $CTRL

# WHOLE LANE
ENGINES="mq_decoder.sv byte_feed.sv column_window.sv context_states.sv neighbour_counts.sv qe_table.sv
  sc_context.sv zc_context.sv sp_engine.sv mr_engine.sv cu_engine.sv"
LANE="gander_pkg.sv $ENGINES sync_fifo.sv clock_gate.sv sram_seg.sv sram_state.sv sram_bitplane.sv mbist.sv
  seg_reader.sv state_link.sv bitplane_writer.sv readout.sv lane_ctrl.sv lane.sv tb_lane.sv"
LANE_CASES=$BUILD/lane_cases.txt
if [ -z "$ONLY" ] || [[ lane_model == $ONLY* ]] || [[ $ONLY == lane_* ]]; then
  python3 $BENCH/lane_cases.py $LANE_CASES || { echo "FAIL lane cases"; exit 1; }
fi
run lane_model tb_lane "$STDCELL_MODELS" pass "+cases=$LANE_CASES +verilator+seed+1" $LANE
check lane_model pass +cases=$LANE_CASES +verilator+seed+2 +load_rate=40 +beat_rate=30 +bist_cycle=5000

# A BIST start one cycle before, in the same cycle as and one cycle after the loader starts a block
# on an otherwise empty lane. The loader still sees the lane in rotation one cycle after the start.
check lane_model pass +cases=$LANE_CASES +verilator+seed+3 +bist_cycle=3000 +bist_offset=-1
check lane_model pass +cases=$LANE_CASES +verilator+seed+4 +bist_cycle=3000 +bist_offset=0
check lane_model pass +cases=$LANE_CASES +verilator+seed+5 +bist_cycle=3000 +bist_offset=1

# Every workload code-block in one run, with the longest wait on each of the six links.
WORKLOAD_CASES=$BUILD/lane_workload_cases.txt
if [ -z "$ONLY" ] || [[ lane_workload == $ONLY* ]] || [[ $ONLY == lane_workload* ]]; then
  python3 $BENCH/lane_cases.py $WORKLOAD_CASES --all-workload || { echo "FAIL lane workload cases"; exit 1; }
fi
run lane_workload tb_lane "$STDCELL_MODELS" pass "+cases=$WORKLOAD_CASES +verilator+seed+1" $LANE
if [ -z "$ONLY" ] || [[ lane_workload == $ONLY* ]]; then
  figure=$(grep -h -e "^FIGURE handoff_wait_max_cycles_[a-z0-9_]* [0-9][0-9]*$" -e "^handoff probe: [0-9]" \
    $BUILD/lane_workload/sim.*.log 2>/dev/null || true)
  if [ $(echo "$figure" | grep -c .) -eq 7 ]; then
    echo "$figure"
  else
    echo "FAIL lane_workload: a handoff figure is missing from its log"
    failures=$((failures + 1))
  fi
fi

# With the probe on a FIFO that is never written, the run must fail for want of a handoff.
run lane_workload_dead_probe tb_lane "$STDCELL_MODELS +define+HANDOFF_PROBE_DEAD" fail \
  "+cases=$WORKLOAD_CASES +verilator+seed+1" $LANE
if [ -z "$ONLY" ] || [[ lane_workload_dead_probe == $ONLY* ]]; then
  if ! grep -q "^ERROR no handoff seen on any link" $BUILD/lane_workload_dead_probe/sim.*.log 2>/dev/null; then
    echo "FAIL lane_workload_dead_probe: the run did not fail for want of a handoff"
    failures=$((failures + 1))
  fi
fi

# With the probe on a state link that takes CU1's words and delivers none, the run must fail on the bound.
run lane_workload_dead_state tb_lane "$STDCELL_MODELS +define+STATE_LINK_DEAD" fail \
  "+cases=$WORKLOAD_CASES +verilator+seed+1" $LANE
if [ -z "$ONLY" ] || [[ lane_workload_dead_state == $ONLY* ]]; then
  if ! grep -q "^ERROR link cu1_sp0 waited [0-9]* cycles, bound 5$" $BUILD/lane_workload_dead_state/sim.*.log 2>/dev/null; then
    echo "FAIL lane_workload_dead_state: the run did not fail on the bound of the state link"
    failures=$((failures + 1))
  fi
fi

# Without the registered rotation flag in the lane's idle check, a BIST starts under that block.
inject lane_bist_early lane.sv "rotation_left <= !in_rotation;" "rotation_left <= 1'b1;"
run lane_bist_early tb_lane "$STDCELL_MODELS" assert "+cases=$LANE_CASES +verilator+seed+3 +bist_cycle=3000 +bist_offset=-1" $LANE

# A failed BIST run keeps the lane out of the rotation until each failed macro has passed a rerun, or rst_n.
check lane_model pass +cases=$LANE_CASES +verilator+seed+7 +fail_test +bist_cycle=3000

# With the rotation flag blind to FAIL, as in release 1.2, blocks start on the failed lane.
inject lane_fail_ignored lane.sv "&& (bist_fail == 5'b00000);" ";"
run lane_fail_ignored tb_lane "$STDCELL_MODELS" fail "+cases=$LANE_CASES +verilator+seed+7 +fail_test +bist_cycle=3000" $LANE

# With FAIL kept through rst_n, the lane stays out after the reset.
inject lane_fail_kept mbist.sv "      fail       <= 1'b0;" ""
run lane_fail_kept tb_lane "$STDCELL_MODELS" fail "+cases=$LANE_CASES +verilator+seed+7 +fail_test +bist_cycle=3000" $LANE

# The state SRAM must hold CU1 back once full, or the next code-block overwrites state SP0 still needs.
inject lane_state_overrun state_link.sv "assign in_ready   = (stored != 9'd256);" "assign in_ready   = 1'b1;"
run lane_state_overrun tb_lane "$STDCELL_MODELS" assert "+cases=$LANE_CASES +verilator+seed+1" $LANE

# SP1 DRAIN
# MR1 takes a word in one cycle of five, so that SP1's output register is often still full when its job
# ends; the run must reach such ends, and fails when asked for more of them than happen.
run lane_drain tb_lane "$STDCELL_MODELS" pass "+cases=$LANE_CASES +verilator+seed+6 +mr1_rate=20 +drain_hold_min=10" $LANE
check lane_drain fail +cases=$LANE_CASES +verilator+seed+6 +mr1_rate=20 +drain_hold_min=100000

# With SP1's drain condition stuck at 1, the job ends while its last word waits in the output register.
inject lane_drain_early sp_engine.sv "assign drained = !out_full || out_ready;" "assign drained = 1'b1 || out_ready;"
run lane_drain_early tb_lane "$STDCELL_MODELS" assert "+cases=$LANE_CASES +verilator+seed+6 +mr1_rate=20" $LANE

if [ $failures -ne 0 ]; then
  echo "FAIL lane unit tests: $failures"
  exit 1
fi
echo "PASS lane unit tests"
