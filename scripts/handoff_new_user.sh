#!/bin/bash
# A new user's timing of one hand-off folder: its copy alone, the kit, and OpenSTA as its guide says
#
# Usage: scripts/handoff_new_user.sh FOLDER KIT_LIBERTY_FOLDER
# (for example build/handoff/grade-1200 $PLATFORM_DIR/lib/NLDM). STA names the timer and
# JOBS the number of sessions side by side (4), each on one thread.

set -u
set -o pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 FOLDER KIT_LIBERTY_FOLDER" >&2
  exit 2
fi
folder=$(cd "$1" 2>/dev/null && pwd) || { echo "new user: no folder $1" >&2; exit 1; }
kit=$(cd "$2" 2>/dev/null && pwd) || { echo "new user: no kit folder $2" >&2; exit 1; }
timer=${STA:-sta}
jobs=${JOBS:-4}
command -v "$timer" > /dev/null || { echo "new user: no timer $timer" >&2; exit 1; }

# The folder alone, in an empty place of its own
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp -r "$folder" "$work/handoff"
cd "$work"

# The kit's Liberty files of each corner, as the guide lists them
guide=handoff/GUIDE.rst
if [ ! -f "$guide" ]; then
  echo "new user: $folder has no GUIDE.rst" >&2
  exit 1
fi
kit_files() {
  local listed
  listed=$(grep -E "^\* $1: " "$guide" | grep -oE '``[^`]+``' | tr -d '`')
  if [ -z "$listed" ]; then
    echo "the guide lists no Liberty files for $1"
    return 1
  fi
  echo "$listed"
}

# One session: the corner's kit Liberty and the SRAM, the top's partition model, netlist, SPEF
# and the one constraint file, then the worst setup and hold. The path report is there for its
# messages, because OpenSTA prints a pair of clocks without a common period (Warning 1010)
# only when it reports paths, never for report_worst_slack.
session() {
  local level=$1 case=$2 corner=$3
  local name=${level}_${case}_${corner}
  local upper=${corner^^}
  local files=() file listed
  if ! listed=$(kit_files "$upper" 2>&1); then
    echo "$listed" > "$name.fail"
    return
  fi
  for file in $listed fakeram7_128x64.lib; do
    files+=("$kit/$file")
  done
  if [ "$level" = ess_top ]; then
    if [ "$case" = shift ]; then
      files+=("handoff/ess_partition/ess_partition_shift_$corner.lib")
    else
      files+=("handoff/ess_partition/ess_partition_$corner.lib")
    fi
  fi
  local netlist=handoff/$level/$level.v
  local spef=handoff/$level/$level.spef
  local sdc=handoff/$level/constraints/$name.sdc
  for file in "${files[@]}" "$netlist" "$spef" "$sdc"; do
    if [ ! -f "$file" ]; then
      echo "missing file $file" > "$name.fail"
      return
    fi
  done

  {
    echo "sta::set_thread_count 1"
    for file in "${files[@]}"; do
      echo "read_liberty $file"
    done
    echo "read_verilog $netlist"
    echo "link_design $level"
    echo "read_spef $spef"
    echo "read_sdc $sdc"
    echo "report_worst_slack -max"
    echo "report_worst_slack -min"
    echo "report_checks -path_delay min_max -format end"
  } > "$name.tcl"
  "$timer" -no_splash -exit "$name.tcl" > "$name.log" 2>&1
  echo $? > "$name.status"
}

levels="ess_partition ess_top"
cases="func shift scan_enable"
corners="ss tt ff"
for level in $levels; do
  for case in $cases; do
    for corner in $corners; do
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
      done
      session "$level" "$case" "$corner" &
    done
  done
done
wait

# Only the kit SIMPLE libraries' Warning 1212 (timing group from output port) passes. Any other
# warning or error fails the session, and so does a session without both slacks.
allowed='^Warning 1212: \S*/asap7sc7p5t_SIMPLE_[^/[:space:]]+ line [0-9]+, timing group from output port\.$'
failed=0
sessions=0
for level in $levels; do
  for case in $cases; do
    for corner in $corners; do
      name=${level}_${case}_${corner}
      sessions=$((sessions + 1))
      problems=()
      if [ -f "$name.fail" ]; then
        problems+=("$(cat "$name.fail")")
      else
        status=$(cat "$name.status" 2>/dev/null || echo none)
        [ "$status" = 0 ] || problems+=("timer exit status $status")
        while IFS= read -r line; do
          problems+=("$line")
        done < <(grep -E '\b(Warning|WARNING)\b' "$name.log" | grep -vP "$allowed" | sort | uniq -c | sed 's/^ *//')
        while IFS= read -r line; do
          problems+=("$line")
        done < <(grep -E '\b(Error|ERROR)\b' "$name.log" | head -5)
        setup=$(sed -n 's/^worst slack max //p' "$name.log")
        hold=$(sed -n 's/^worst slack min //p' "$name.log")
        for slack in "$setup" "$hold"; do
          [[ "$slack" =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || problems+=("no worst slack ('$slack')")
        done
        kit_warnings=$(grep -cP "$allowed" "$name.log")
        kit_libraries=$(grep -P "$allowed" "$name.log" | sed -E 's|^Warning 1212: \S*/([^/ ]+) line.*|\1|' | sort -u | paste -sd ' ')
      fi
      if [ ${#problems[@]} -eq 0 ]; then
        printf '%-13s %-11s %-2s  setup %9s  hold %9s   %d kit warnings 1212 in %s\n' \
          "$level" "$case" "$corner" "$setup" "$hold" "$kit_warnings" "$kit_libraries"
      else
        failed=$((failed + 1))
        printf '%-13s %-11s %-2s  FAIL\n' "$level" "$case" "$corner"
        printf '    %s\n' "${problems[@]}"
      fi
    done
  done
done

if [ "$failed" -ne 0 ]; then
  echo "new user: $failed of $sessions sessions failed on $folder"
  exit 1
fi
echo "new user: $sessions sessions passed on $folder"
