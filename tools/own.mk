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

# ===============================================================
# Delay-annotated simulation
# ===============================================================

# $(call simulate_delays,FILE_LIST,TOP,SDF,CHECKS,PLUSARGS) runs with the
# cells' specify paths and the SDF's typical delays below the design
# instance. Timing checks are written to CHECKS and their notifiers are
# held still, since the first stage of every synchronizer violates them
# by design, and an unknown there would spread through the block.
simulate_delays = poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps --seed 1 \
                  -f $(1) --top $(2) -sdf typ:$(ACTIVITY_SCOPE)=$(3) +no_notifier -tchk_report $(4) $(5)

# $(call delays_summary,LOG,CHECKS) turns what such a run says of its SDF
# and its timing checks into plain lines: annotation counts, then one
# "violation TIME_PS INSTANCE CHECK" line a violation. It fails on a log
# without the annotation line or a report line that it cannot read.
delays_summary = awk -v checks=$(2) ' \
    /^\[sdf\] / { line = $$0; gsub(/[(),;:\/]/, " ", line); count = split(line, word, " "); \
        for (i = 1; i <= count; i++) { \
            if (word[i] == "cells" && word[i + 3] == "matched") { \
                print "cells_matched", word[i + 1]; print "cells_listed", word[i + 2]; \
                print "cells_not_found", word[i + 4]; print "cells_mismatched", word[i + 7]; found++ } \
            if (word[i] == "parse" && word[i + 1] == "errors") { print "parse_errors", word[i + 2]; found++ } \
            if (word[i] == "coverage") { print "cells_fully_annotated", word[i + 1]; print "cells_annotatable", word[i + 3]; found++ } \
        } } \
    /^\[tchk\] timing checks/ { line = $$0; gsub(/[()]/, " ", line); count = split(line, word, " "); \
        for (i = 2; i <= count; i++) if (word[i] == "violation") violations = word[i - 1] } \
    END { \
        if (found != 3 || violations == "") { print "no annotation or timing check line in " FILENAME > "/dev/stderr"; exit 1 } \
        if ((getline row < checks) <= 0 || row != "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by") { \
            print checks ": no header line" > "/dev/stderr"; exit 1 } \
        rows = 0; \
        while ((getline row < checks) > 0) { \
            if (split(row, field, "\t") != 8 || field[1] !~ /^[0-9]+$$/) { print checks ": line not understood: " row > "/dev/stderr"; exit 1 } \
            print "violation", field[1], field[2], field[4]; rows++ } \
        if (rows != violations) { print checks ": " rows " rows against " violations " violations" > "/dev/stderr"; exit 1 } \
    }' $(1)
