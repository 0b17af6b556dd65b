# ---------------------------------------------------------------
# unit.mk: unit testbench of the stream ingress and egress
# ---------------------------------------------------------------

VERILATOR ?= verilator
BUILD     ?= build
PDK_ROOT  ?= /opt/pdk

UNIT_STREAM_DIR  := $(BUILD)/stream/unit
UNIT_STREAM_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

UNIT_STREAM_RTL := \
  rtl/sync_cell.sv \
  rtl/clock_gate.sv \
  rtl/reset_sync.sv \
  rtl/chip_fifo.sv \
  rtl/chip_packer.sv \
  rtl/resp_parser.sv \
  rtl/field_queue.sv \
  rtl/ingress.sv \
  rtl/egress.sv \
  rtl/sram_256x48.sv \
  rtl/sram_256x32.sv

UNIT_STREAM_MODELS := \
  tb/models/sg13g2_slgcp_1.v \
  $(UNIT_STREAM_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(UNIT_STREAM_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(UNIT_STREAM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The kit's SRAM models need FUNCTIONAL and carry no timescale
UNIT_STREAM_FLAGS := --binary --timing --build-jobs 4 -DFUNCTIONAL --timescale 1ps/1ps \
  -Wno-fatal -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module stream_tb

# Seeds, clock phases and chip clock jitter of the runs
UNIT_STREAM_RUNS := \
  seed=1 \
  seed=2,phase_ps=5000,jitter_ps=400 \
  seed=3,chip_half_ps=12150,jitter_ps=300 \
  seed=4,chip_half_ps=12260,phase_ps=17000,sweep=60

.PHONY: unit-stream

$(UNIT_STREAM_DIR)/Vstream_tb: $(UNIT_STREAM_RTL) $(UNIT_STREAM_MODELS) tb/unit/stream_tb.sv
	@mkdir -p $(UNIT_STREAM_DIR)
	$(VERILATOR) $(UNIT_STREAM_FLAGS) -Mdir $(UNIT_STREAM_DIR)/obj -o ../Vstream_tb \
	  $(UNIT_STREAM_RTL) $(UNIT_STREAM_MODELS) tb/unit/stream_tb.sv > $(UNIT_STREAM_DIR)/build.log 2>&1 \
	  || { tail -20 $(UNIT_STREAM_DIR)/build.log; exit 1; }

# A run passes when its last line is BENCH PASS. Every run is made before
# the result is judged.
unit-stream: $(UNIT_STREAM_DIR)/Vstream_tb
	@failed=0; \
	for run in $(UNIT_STREAM_RUNS); do \
	  log=$(UNIT_STREAM_DIR)/$$(echo $$run | tr ',=' '__').log; \
	  $(UNIT_STREAM_DIR)/Vstream_tb $$(echo +$$run | sed 's/,/ +/g') > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q '%Error' $$log; then \
	    echo "unit-stream $$run: pass"; \
	  else \
	    echo "unit-stream $$run: FAIL, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
