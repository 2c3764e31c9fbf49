#!/bin/bash
# ============================================================================
# clock_tree.sh  Run the clock-tree figures on one DEF
# ============================================================================

set -u

usage() {
  echo "usage: clock_tree.sh --tool CMD --def DEF --sdc SDC --rc RC_TCL --build DIR" >&2
  echo "         [--spef SPEF] [--threads N] --lef LEF... --lib LIB..." >&2
  exit 2
}

tool=""
def=""
sdc=""
rc=""
spef=""
build=""
threads=4
lefs=()
libs=()
list=""
while [ $# -gt 0 ]; do
  case "$1" in
    --tool)    tool="$2"; shift 2 ;;
    --def)     def="$2"; shift 2 ;;
    --sdc)     sdc="$2"; shift 2 ;;
    --rc)      rc="$2"; shift 2 ;;
    --spef)    spef="$2"; shift 2 ;;
    --build)   build="$2"; shift 2 ;;
    --threads) threads="$2"; shift 2 ;;
    --lef)     list=lef; shift ;;
    --lib)     list=lib; shift ;;
    -*)        usage ;;
    *)
      case "$list" in
        lef) lefs+=("$1") ;;
        lib) libs+=("$1") ;;
        *)   usage ;;
      esac
      shift ;;
  esac
done
[ -n "$tool" ] && [ -n "$def" ] && [ -n "$sdc" ] && [ -n "$rc" ] && [ -n "$build" ] || usage
[ ${#lefs[@]} -gt 0 ] && [ ${#libs[@]} -gt 0 ] || usage

# ============================================================================
# Inputs
# ============================================================================

for input in "$def" "$sdc" "$rc" ${spef:+"$spef"} "${lefs[@]}" "${libs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "clock_tree: no file $input"
    echo "clock_tree: FAIL"
    exit 1
  fi
done

# ============================================================================
# Run
# ============================================================================

mkdir -p "$build"
log="$build/$(basename "$def" .def).log"
report="$build/$(basename "$def" .def).rpt"
script="$(cd "$(dirname "$0")" && pwd)/clock_tree.tcl"

rm -f "$report"
started=$(date +%s)
CLOCK_TREE_DEF="$def" CLOCK_TREE_SDC="$sdc" CLOCK_TREE_RC="$rc" CLOCK_TREE_SPEF="$spef" \
CLOCK_TREE_THREADS="$threads" CLOCK_TREE_REPORT="$report" CLOCK_TREE_LEFS="${lefs[*]}" CLOCK_TREE_LIBS="${libs[*]}" \
  $tool -no_init -no_splash -threads "$threads" -exit "$script" > "$log" 2>&1
status=$?

if ! grep -qx "clock_tree: \(PASS\|FAIL\)" "$report" 2>/dev/null; then
  tail -20 "$log"
  echo "clock_tree: the run ended without a result (exit $status), see $log"
  echo "clock_tree: FAIL"
  exit 1
fi
cat "$report"
echo "clock_tree: $(( $(date +%s) - started )) s, log $log"
exit $status
