#!/bin/bash
# One pass of the ECO stage, run by make: flow/eco_pass.sh PASS NAME, with BUILD and OPENROAD_RUN set.
# Pass 1 works on the routed database (6_route), pass 2 on pass 1's routed result (6_eco), pass 3 on pass 2's
# (6_eco2); NAME is the pass's database and report name. The first session extracts the input, the second repairs it on those parasitics
# and routes the changes globally, and the third routes them in detail. When the detailed route stops on
# DRT-1231 (a pin without an access point), the pins that its log names are listed and the third session runs
# again from the saved global route, freeing every net on their cells; the last of three attempts frees every
# signal net.
set -u
pass=$1
name=$2
attempts=3
export ECO_PASS=$pass
run_logged() {
  local log=$BUILD/logs/$1.log
  shift
  "$@" > "$log" 2>&1 || { tail -n 30 "$log"; exit 1; }
}
ECO_STEP=extract run_logged ${name}_extract $OPENROAD_RUN flow/eco.tcl
ECO_STEP=repair run_logged $name $OPENROAD_RUN flow/eco.tcl
rm -f $BUILD/$name.odb $BUILD/reports/${name}_free_pins.txt $BUILD/logs/${name}_route_*.log
for attempt in $(seq $attempts); do
  log=$BUILD/logs/${name}_route_$attempt.log
  free_all=$([ $attempt = $attempts ] && echo 1 || echo 0)
  if ECO_STEP=route ECO_FREE_ALL=$free_all $OPENROAD_RUN flow/eco.tcl > $log 2>&1; then
    # Passes 2 and 3 stand only if their extracted result is no worse than their input (see flow/eco.tcl, CHECK).
    if [ $pass -gt 1 ]; then
      ECO_STEP=check run_logged ${name}_check $OPENROAD_RUN flow/eco.tcl
      grep '^ECO: pass' $BUILD/logs/${name}_check.log
    fi
    cat $BUILD/reports/${name}_before.txt $BUILD/reports/$name.txt
    exit 0
  fi
  pins=$(grep -o 'DRT-1231\] Pin [^ ]*' $log | cut -d' ' -f3)
  if [ -z "$pins" ]; then
    tail -n 30 $log
    exit 1
  fi
  echo "ECO pass $pass detailed route attempt $attempt stopped on DRT-1231 at:" $pins
  printf '%s\n' $pins >> $BUILD/reports/${name}_free_pins.txt
done
echo "ECO pass $pass detailed route failed in $attempts attempts"
exit 1
