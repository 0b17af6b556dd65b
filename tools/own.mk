# ---------------------------------------------------------------
# own.mk: command lines of the reset, activity and power checks
# ---------------------------------------------------------------

# ===============================================================
# Four-state simulation
# ===============================================================

# $(call simulate,FILE_LIST,TOP,PLUSARGS) compiles and runs at once,
# from X, with the cells' functional models and no specify blocks.
simulate = poppy sim -nospecify --threads 1 --build-threads 1 --timescale 1ns/1ps --seed 1 \
           -f $(1) --top $(2) $(3)

# ===============================================================
# Activity
# ===============================================================

# $(call activity,SAIF,FROM,TO,STATUS) adds to a simulation the activity
# of the design instance from FROM on, as SAIF by net, and ends the run at
# TO. Both times are in ticks of the 1 ps precision.
ACTIVITY_SCOPE = cgjd_tb.dut
activity = --activity $(1) --activity-scope $(ACTIVITY_SCOPE) --activity-from $(2) -timeout $(3) \
           --status $(4) --status-ended

# $(call activity_ended,STATUS,TO) passes when that run ended with no
# error, by $$finish at TO or by the time limit. A run cut at its limit
# exits 1, as a failed one does, so the status file tells them apart. It
# reports the time of its last event, which can lie a fraction of a clock
# period before TO, with no change of any signal in between.
activity_ended = awk -v to=$(2) 'NR == 1 && !($$1 ~ /^(ran|stopped)$$/ && $$2 == 0) { bad = 1 } \
                     NR == 2 && !(($$1 == "finish" && $$2 == to) || ($$1 == "timeout" && $$2 <= to)) { bad = 1 } \
                     END { exit bad || NR != 2 }' $(1)

# ===============================================================
# Power analysis
# ===============================================================

ANALYZE_POWER = openroad -exit -no_init -no_splash -threads 1
