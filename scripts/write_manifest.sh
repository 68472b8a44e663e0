#!/bin/bash
# VIEWS MANIFEST
# Names the run, the commit and the revision of a views folder, the tools and
# machine that built it (scripts/tool_versions.sh), and each view with its
# description and SHA-256. The manifest is not compared between builds; the
# views are.
#   scripts/write_manifest.sh VIEWS_DIR REVISION THREADS > VIEWS_DIR/manifest.txt
set -euo pipefail
views=$1; revision=$2; threads=$3
design=inquiline_aq
commit=$(git rev-parse --short HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then commit=$commit-dirty; fi
echo "# views manifest written by scripts/write_manifest.sh"
printf 'run\t%s\n' "${RUN:--}"
printf 'commit\t%s\n' "$commit"
printf 'revision\t%s\n' "$revision"
bash scripts/tool_versions.sh "$threads"
while IFS='|' read -r file description; do
  [ -s "$views/$file" ] || { echo "write_manifest: $views/$file is missing or empty" >&2; exit 1; }
  printf 'view\t%s\t%s\t%s\n' "$file" "$description" "$(sha256sum "$views/$file" | cut -d' ' -f1)"
done <<LIST
$design.v|netlist without taps and fill
$design.lef|abstract
${design}_func_slow.lib|timing model, func mode at SS 0.63 V 100 C
${design}_func_fast.lib|timing model, func mode at FF 0.77 V 0 C
${design}_shift_slow.lib|timing model, shift mode at SS 0.63 V 100 C
${design}_shift_fast.lib|timing model, shift mode at FF 0.77 V 0 C
${design}_func.sdc|constraints, functional mode
${design}_shift.sdc|constraints, shift mode
${design}_spares.txt|spare cells: instance, master, place, set, unit region, use
${design}_placement.txt|placement listing: instance, master, place, orientation, status
${design}_layers.txt|digest of each mask layer's shapes in the GDS
$design.spef|parasitics of the routed layout (not committed)
$design.gds|layout, SRAMs as empty cells (not committed)
LIST
