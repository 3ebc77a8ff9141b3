#!/usr/bin/env bash
# Hand-off manifest of one level
set -uo pipefail

level=$1
folder=$2
manifest="$folder/MANIFEST.txt"
echo "handoff: checking $folder"

# Every file present and not empty
failed=0
for entry in $HANDOFF_FILES; do
  file="$folder/${entry%%:*}"
  if [ ! -s "$file" ]; then
    echo "handoff: FAIL: $file is missing or empty"
    failed=1
  fi
done
[ $failed -eq 0 ] || exit 1

# Commit, and the sources that changed since the layout was built
commit=$(git rev-parse HEAD) || exit 1
if [ -z "$(git status --porcelain)" ]; then
  tree="clean"
else
  tree="with uncommitted changes"
fi
stale=$(cat $HANDOFF_KEYS | awk '$2 !~ /^build\//' | sort -u | sha256sum --check --quiet 2>/dev/null \
  | sed -n 's/: FAILED.*$//p' | sort -u | paste -s -d ' ')

# Describe a file by its name
contents() {
  case $1 in
    *.gds) echo "layout, with the kit's cells merged" ;;
    *.odb) echo "routed database" ;;
    *.def) echo "routed layout as DEF" ;;
    *.lef) echo "abstract: pins, and obstructions by layer" ;;
    *_SS.lib | *_TT.lib | *_FF.lib) name=${1%.lib}; echo "timing view at ${name##*_}" ;;
    *.physical.v) echo "netlist with the physical-only cells and the supply connections" ;;
    *.logical.v) echo "netlist without the physical-only cells" ;;
    *.spef) echo "parasitics of the routed layout, for SS, TT and FF" ;;
    *.sdc) name=${1%.sdc}; echo "constraints of the ${name##*.} mode, as sign-off reads them" ;;
    *) echo "" ;;
  esac
}

{
  echo "Clatskanie-TSB hand-off views of $level"
  echo
  echo "commit $commit, tree $tree"
  echo "layout sources changed since the routed database was built: ${stale:-none}"
  echo
  printf "%-22s %12s  %-14s %s\n" file bytes "make target" contents
  for entry in $HANDOFF_FILES; do
    name=${entry%%:*}
    printf "%-22s %12s  %-14s %s\n" "$name" "$(stat -c %s "$folder/$name")" "${entry#*:}" "$(contents "$name")"
  done
  echo
  echo "Notes"
  echo
  echo "The parasitics are extracted with one set of rules for every corner (the kit's"
  echo "rcx_patterns.rules), so the one SPEF file serves SS, TT and FF."
  for source in $(grep -h "^source " "$folder"/*.sdc | awk '{print $2}' | sort -u); do
    echo "The SDC files source $source for the port budgets, which must be at hand where they are read."
  done
  echo "From the logs of the views:"
  grep -h "without a layout\|obstructions\|physical-only" $HANDOFF_LOGS | sed 's/^/  /'
} >"$manifest"
cat "$manifest"
echo "handoff: $level written to $folder"
