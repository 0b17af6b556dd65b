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

# ---------------------------------------------------------------
# Configurations left without responses, at the ingress
# ---------------------------------------------------------------

UNIT_STALE_DIR := $(BUILD)/stale/unit
UNIT_STALE_RTL := rtl/sync_cell.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/chip_fifo.sv \
                  rtl/chip_packer.sv rtl/resp_parser.sv rtl/field_queue.sv rtl/ingress.sv

.PHONY: unit-config-stale

$(UNIT_STALE_DIR)/Vconfig_stale_tb: $(UNIT_STALE_RTL) tb/models/sg13g2_slgcp_1.v tb/unit/config_stale_tb.sv
	@mkdir -p $(UNIT_STALE_DIR)
	$(VERILATOR) --binary --timing --build-jobs 4 --timescale 1ps/1ps -Wno-fatal -Wno-TIMESCALEMOD \
	  --top-module config_stale_tb -Mdir $(UNIT_STALE_DIR)/obj -o ../Vconfig_stale_tb \
	  $^ > $(UNIT_STALE_DIR)/build.log 2>&1 || { tail -20 $(UNIT_STALE_DIR)/build.log; exit 1; }

# The testbench exits 0 on failures too, so its last line before the
# simulator's trailer is the verdict
unit-config-stale: $(UNIT_STALE_DIR)/Vconfig_stale_tb
	@$< > $(UNIT_STALE_DIR)/run.log 2>&1; \
	last=$$(grep -v '^- ' $(UNIT_STALE_DIR)/run.log | tail -1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q -e '%Error' -e 'BENCH FAIL' $(UNIT_STALE_DIR)/run.log; then \
	  echo "unit-config-stale: pass"; \
	else \
	  echo "unit-config-stale: FAIL, $$last"; exit 1; \
	fi
