#!/usr/bin/env bash
set -u

run=$1
pending=$2
shift 2

# A step of our own whose target is missed (exit 1) is open when the pending
# list has its name as a key, and a listed step that passes fails, since its
# row must then go. A signoff step takes the command's own verdict. A release
# step's verdict is recorded apart and counts neither way.
listed() {
  test -f "$pending" && awk -v key="$1" '$1 == key { found = 1 } END { exit !found }' "$pending"
}

passed=0
open=0
failed=0
release=""
printf '%-17s %-5s %s\n' step verdict detail
for step in "$@"; do
  log=$run/$step.log
  rc=$(cat "$run/$step.rc" 2>/dev/null || echo none)
  detail=$(grep -Ev '^\s*$|^(PASS|FAIL) ' "$log" 2>/dev/null | tail -n 1 | cut -c 1-100)
  test -f "$log" || detail="no log"
  case $step in
    release-*)
      verdict=$(grep -Eo '^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)' "$log" 2>/dev/null | tail -n 1 | cut -d ' ' -f 2)
      verdict=${verdict:-none}
      release="$release ${step#release-} $verdict,"
      printf '%-17s %-5s %s\n' "$step" "$verdict" "release bars, recorded only: $detail"
      continue
      ;;
    signoff-*)
      verdict=$(grep -Eo '^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)' "$log" 2>/dev/null | tail -n 1 | cut -d ' ' -f 2)
      case $verdict in
        PASS|OPEN) ;;
        "") verdict=FAIL; detail="no verdict line, exit $rc" ;;
        *) verdict=FAIL ;;
      esac
      ;;
    flat_timing|hold_classes|clock_skew|utilization|strict_antenna)
      if [ "$rc" = 0 ] && listed "$step"; then
        verdict=FAIL
        detail="passes, so its row must leave $pending"
      elif [ "$rc" = 0 ]; then
        verdict=PASS
      elif [ "$rc" = 1 ] && listed "$step"; then
        verdict=OPEN
        detail="listed in $pending: $detail"
      else
        verdict=FAIL
      fi
      ;;
    *)
      verdict=$([ "$rc" = 0 ] && echo PASS || echo FAIL)
      ;;
  esac
  case $verdict in
    PASS) passed=$((passed + 1)) ;;
    OPEN) open=$((open + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
  printf '%-17s %-5s %s\n' "$step" "$verdict" "$detail"
done
echo "logs in $run"
echo "signoff: $passed passed, $open open, $failed failed"
[ -z "$release" ] || echo "release:${release%,}"
if [ $failed -ne 0 ]; then
  echo "NOT SIGNED OFF"
  exit 1
fi
if [ $open -ne 0 ]; then
  echo "NOT SIGNED OFF: open items stand in $pending"
  exit 0
fi
echo "SIGNED OFF"
