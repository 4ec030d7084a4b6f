#!/bin/bash
# The recovery stage, run by make with BUILD and OPENROAD_RUN set: extraction of the ECO stage's result,
# recovery and global route, detailed route and the check, each a session of flow/recover.tcl. When the
# detailed route stops on DRT-1231, the pins that its log names are listed and the route runs again from the
# saved global route, freeing every net on their cells; the last of three attempts frees every signal net.
set -u
name=6_recover
attempts=3
run_logged() {
  local log=$BUILD/logs/$1.log
  shift
  "$@" > "$log" 2>&1 || { tail -n 30 "$log"; exit 1; }
}
RECOVER_STEP=extract run_logged ${name}_extract $OPENROAD_RUN flow/recover.tcl
RECOVER_STEP=repair run_logged $name $OPENROAD_RUN flow/recover.tcl
rm -f $BUILD/$name.odb $BUILD/reports/${name}_free_pins.txt $BUILD/logs/${name}_route_*.log
for attempt in $(seq $attempts); do
  log=$BUILD/logs/${name}_route_$attempt.log
  free_all=$([ $attempt = $attempts ] && echo 1 || echo 0)
  if RECOVER_STEP=route RECOVER_FREE_ALL=$free_all $OPENROAD_RUN flow/recover.tcl > $log 2>&1; then
    RECOVER_STEP=check run_logged ${name}_check $OPENROAD_RUN flow/recover.tcl
    grep '^Recovery: \(stands\|dropped\)' $BUILD/logs/${name}_check.log
    cat $BUILD/reports/${name}_before.txt $BUILD/reports/${name}_check.txt $BUILD/reports/$name.txt
    exit 0
  fi
  pins=$(grep -o 'DRT-1231\] Pin [^ ]*' $log | cut -d' ' -f3)
  if [ -z "$pins" ]; then
    tail -n 30 $log
    exit 1
  fi
  echo "Recovery detailed route attempt $attempt stopped on DRT-1231 at:" $pins
  printf '%s\n' $pins >> $BUILD/reports/${name}_free_pins.txt
done
echo "Recovery detailed route failed in $attempts attempts"
exit 1
