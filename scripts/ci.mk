# ==============================================================================
# ci.mk : continuous integration in lanes side by side
# ==============================================================================

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------
# A lane holds the steps that share a build folder, or read what another of
# them writes, in order. No two lanes share a folder or a stamp, so they run
# side by side, each on CPUs of its own.
CI_LANES := hbu bench g1200 compact lp deep

# ECO 2 builds the layout of 1.0 to the end and ECO 1 into build/eco1, so it
# comes after every other step of 1.0 and ECO 1, and ECO 3 after ECO 2.
CI_LANE_hbu     := eco-signoff-bench place equivalence early check-floorplan check-floorplan-bad \
                   check-power-sources eco2-signoff-function eco2 eco2-bad eco3-signoff-function eco3 \
                   eco3-bad
CI_LANE_bench   := signoff-bench listed-miss-cases
CI_LANE_g1200   := g1200-signoff-function g1200-early g1200-equivalence g1200-check-floorplan \
                   g1200-check-power-sources
CI_LANE_compact := compact-signoff-function compact-early compact-equivalence compact-check-floorplan \
                   compact-check-floorplan-bad compact-check-power-sources
CI_LANE_lp      := lp-signoff-function lp-early lp-equivalence lp-check-floorplan lp-check-power-sources
CI_LANE_deep    := deep-signoff-bench deep-early deep-equivalence deep-check-floorplan \
                   deep-check-floorplan-bad deep-check-power-sources

# Each pin check builds the pins of two levels, in the folders of two lanes,
# so both run after every lane has ended.
CI_LAST := lp-check-pins deep-check-pins

# CPU time of the larger steps in seconds, measured with every step on 7 CPUs,
# by which the CPUs are shared out. Every other step counts 10 s.
CI_SECONDS_signoff-bench       := 640
CI_SECONDS_eco-signoff-bench   := 90
CI_SECONDS_place               := 70
CI_SECONDS_equivalence         := 40
CI_SECONDS_early               := 280
CI_SECONDS_eco2                := 290
CI_SECONDS_eco2-bad            := 60
CI_SECONDS_eco3                := 40
CI_SECONDS_eco3-bad            := 60
CI_SECONDS_g1200-early         := 380
CI_SECONDS_g1200-equivalence   := 40
CI_SECONDS_compact-early       := 330
CI_SECONDS_compact-equivalence := 40
CI_SECONDS_lp-early            := 320
CI_SECONDS_lp-equivalence      := 200
CI_SECONDS_deep-signoff-bench  := 90
CI_SECONDS_deep-early          := 320
CI_SECONDS_deep-equivalence    := 220

# ------------------------------------------------------------------------------
# Shared sources
# ------------------------------------------------------------------------------
# The patched copies of ECO 1 and of the low-power derivative are read by
# several lanes. They are made once before the lanes, which then take them as
# they are (make -o), because every check of a stamp rewrites STAMP.new, and
# two checks at once can move a half-written stamp into place.
CI_SOURCES = $(ECO_SOURCE)/design.json $(LP_SOURCE)/design.json

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# Steps left out (CI_SKIP="eco2-signoff-function eco2")
CI_SKIP ?=
CI_LOGS ?= build/ci
# A step still running after this is stopped and fails.
CI_STEP_MINUTES ?= 60
# Fewest CPUs of a queue. With fewer CPUs than lanes, several lanes run one
# after another in a queue, on one CPU list.
CI_QUEUE_CPUS ?= 2

ci_space := $(eval) $(eval)
ci_comma := ,
ci_steps = $(filter-out $(CI_SKIP),$(CI_LANE_$(1)))
CI_PLAN = $(foreach lane,$(CI_LANES),$(if $(call ci_steps,$(lane)),$(lane):$(subst $(ci_space),$(ci_comma),$\
          $(foreach step,$(call ci_steps,$(lane)),$(step)=$(or $(CI_SECONDS_$(step)),10)))))
CI_STEPS = sources $(foreach lane,$(CI_LANES),$(call ci_steps,$(lane))) \
           $(filter-out $(CI_SKIP),$(CI_LAST))

# ------------------------------------------------------------------------------
# Lane runner
# ------------------------------------------------------------------------------
define ci_runner
set -uo pipefail
rm -rf "$CI_LOGS" && mkdir -p "$CI_LOGS"
started=$SECONDS

# CPUs of this run
count=$(nproc)
allowed=()
for range in $(taskset -cp $$ | sed 's/.*: //; s/,/ /g'); do
    allowed+=($(seq "${range%-*}" "${range#*-}"))
done
cpus=("${allowed[@]:0:count}")
count=${#cpus[@]}

# CPU list of taskset, with runs of CPUs as ranges
ranges() {
    local list= first=$1 last=$1 cpu
    shift
    for cpu in "$@" end; do
        if [ "$cpu" != end ] && [ "$cpu" -eq $((last + 1)) ]; then
            last=$cpu
            continue
        fi
        list+=${list:+,}$first
        [ "$last" -ne "$first" ] && list+=-$last
        first=$cpu
        last=$cpu
    done
    echo "$list"
}

# Queues
read -ra lanes <<< "$CI_PLAN"
queues=$((count / CI_QUEUE_CPUS))
[ $queues -lt 1 ] && queues=1
[ $queues -gt ${#lanes[@]} ] && queues=${#lanes[@]}
load=()
members=()
for ((queue = 0; queue < queues; queue++)); do
    load[queue]=0
    members[queue]=
done

# Largest lane first, each to the queue with the least CPU time so far
shares=$(for lane in "${lanes[@]}"; do
    share=0
    for step in $(cut -d: -f2 <<< "$lane" | tr , ' '); do
        share=$((share + ${step#*=}))
    done
    echo "$share $lane"
done | sort -s -k1,1nr)
total=0
while read -r share lane; do
    best=0
    for ((queue = 1; queue < queues; queue++)); do
        [ ${load[queue]} -lt ${load[best]} ] && best=$queue
    done
    load[best]=$((load[best] + share))
    members[best]+="$lane "
    total=$((total + share))
done <<< "$shares"

# One CPU a queue, and the rest by share
spare=$((count - queues))
first=0
sum=0
for ((queue = 0; queue < queues; queue++)); do
    before=$(((sum * spare + total / 2) / total))
    sum=$((sum + load[queue]))
    size=$((1 + (sum * spare + total / 2) / total - before))
    queue_cpus[queue]="${cpus[*]:first:size}"
    first=$((first + size))
done

echo "ci: $count CPUs ($(ranges "${cpus[@]}")) in $queues queue$([ $queues -gt 1 ] && echo s)"
for ((queue = 0; queue < queues; queue++)); do
    echo "queue $((queue + 1)), CPUs $(ranges ${queue_cpus[queue]}), ${load[queue]} s of CPU time:$(for lane in ${members[queue]}; do
        echo -n " ${lane%%:*}"
    done)"
done

# $1 is the step, $2 its lane and the rest its CPUs. The step is run in the
# background, so that a stopped CI can stop it too.
run_step() {
    local step=$1 lane=$2 list targets pid status begun=$SECONDS result
    shift 2
    list=$(ranges "$@")
    if [ "$step" = sources ]; then
        targets=($CI_SOURCES)
    else
        targets=($(for source in $CI_SOURCES; do echo "-o $source"; done) "$step")
    fi
    taskset -c "$list" timeout -k 60 $((CI_STEP_MINUTES * 60)) \
        env TOOL_CPUS="$list" OWN_CPUS="$list" SYNTH_THREADS=$# LAYOUT_THREADS=$# EQUIV_THREADS=$# \
        $CI_MAKE --no-print-directory "${targets[@]}" < /dev/null > "$CI_LOGS/$step.log" 2>&1 &
    pid=$!
    trap 'kill -TERM $pid 2> /dev/null; exit 143' TERM
    wait $pid
    status=$?
    trap - TERM
    case $status in
        0)   result=PASS ;;
        124) result="FAIL (stopped after $CI_STEP_MINUTES minutes)" ;;
        *)   result="FAIL (exit $status)" ;;
    esac
    printf '%s %s %s %d:%02d %s\n' "$step" "$lane" "$list" $(((SECONDS - begun) / 60)) $(((SECONDS - begun) % 60)) \
        "$result" > "$CI_LOGS/$step.result"
    {
        flock 9
        echo "==== $step (lane $lane, CPUs $list, $(cut -d' ' -f4 "$CI_LOGS/$step.result"))"
        cat "$CI_LOGS/$step.log"
        echo "ci: $step: $result"
    } 9>> "$CI_LOGS/print.lock"
}

# Shared sources, on every CPU
run_step sources first "${cpus[@]}"

# Lanes
pids=()
for ((queue = 0; queue < queues; queue++)); do
    (
        for lane in ${members[queue]}; do
            for step in $(cut -d: -f2 <<< "$lane" | tr , ' '); do
                run_step "${step%=*}" "${lane%%:*}" ${queue_cpus[queue]}
            done
        done
    ) &
    pids+=($!)
done
trap 'kill -TERM ${pids[*]} 2> /dev/null; wait; exit 130' INT TERM
wait "${pids[@]}"
trap - INT TERM

# Steps after the lanes
for step in $CI_LAST; do
    run_step "$step" last "${cpus[@]}"
done

# End of each failed log
for step in $CI_STEPS; do
    if ! grep -q ' PASS$' "$CI_LOGS/$step.result" 2> /dev/null; then
        echo "==== $step: last lines of $CI_LOGS/$step.log"
        tail -30 "$CI_LOGS/$step.log" 2> /dev/null
    fi
done

# Summary
echo "==== summary"
printf '%-28s %-8s %-8s %6s  %s\n' step lane CPUs time result
passed=0
failed=0
for step in $CI_STEPS; do
    if [ -f "$CI_LOGS/$step.result" ]; then
        read -r name lane list time result < "$CI_LOGS/$step.result"
    else
        lane=-
        list=-
        time=-
        result="FAIL (not run)"
    fi
    printf '%-28s %-8s %-8s %6s  %s\n' "$step" "$lane" "$list" "$time" "$result"
    if [ "$result" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
printf 'ci: %d:%02d on %d CPUs\n' $(((SECONDS - started) / 60)) $(((SECONDS - started) % 60)) $count
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
endef

# Every step runs, also after a failure, so one run shows all that fails.
.PHONY: ci
ci: export CI_RUNNER := $(value ci_runner)
ci:
	@CI_MAKE='$(MAKE)' CI_PLAN='$(CI_PLAN)' CI_LAST='$(filter-out $(CI_SKIP),$(CI_LAST))' CI_SOURCES='$(CI_SOURCES)' \
	    CI_STEPS='$(strip $(CI_STEPS))' CI_LOGS=$(CI_LOGS) CI_STEP_MINUTES=$(CI_STEP_MINUTES) \
	    CI_QUEUE_CPUS=$(CI_QUEUE_CPUS) bash -c "$$CI_RUNNER"
