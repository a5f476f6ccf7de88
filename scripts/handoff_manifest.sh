#!/usr/bin/env bash
# usage: handoff_manifest.sh HANDOFF_DIR
# One line a file: checksum, size, file, and the flow stage and commit that
# made it. Fails on a file whose origin it cannot name.
set -euo pipefail

dir=$1
root=$(pwd)
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
state=$(git diff --quiet HEAD -- 2>/dev/null && echo clean || echo modified)
stamp() {
  local file=$root/build/$1/stamps/$2
  [[ -f $file ]] || { echo "handoff_manifest: no stamp $file" >&2; exit 1; }
  echo "$2 stage $(cut -c1-12 "$file")"
}

# The database of each level is that of its last ECO stage
final_stage() {
  case $1 in
    pdi_slice) echo eco ;;
    pdi_top) echo eco5 ;;
    *) echo "handoff_manifest: no final stage for $1" >&2; exit 1 ;;
  esac
}

echo "# Hand-off of Yamdrok-PDI, commit $commit ($state work tree), $(date -u +%Y-%m-%dT%H:%MZ)"
echo "# sha256-prefix  bytes  file  origin"
cd "$dir"
for file in $(find . -type f ! -name MANIFEST.txt | sort); do
  level=$(echo "$file" | cut -d/ -f2)
  case $(basename "$file") in
    6_final.gds|6_final.v|6_final.spef) origin="flow $(stamp "$level" "$(final_stage "$level")")" ;;
    *.lef|*.lib)
      if [[ $level == pdi_slice ]]; then
        origin="flow $(stamp "$level" views), one session a corner"
      else
        origin="flow $(stamp "$level" "$(final_stage "$level")"), views-handoff one session a corner"
      fi ;;
    *.sdc) origin="sdc/$(basename "$file") at commit $commit" ;;
    pdi_top_bumps.toml) origin="signoff/pdi_top_bumps.toml at commit $commit (scripts/bump_sources.tcl)" ;;
    *) echo "handoff_manifest: no origin for $file" >&2; exit 1 ;;
  esac
  printf '%s  %10d  %s  %s\n' "$(sha256sum "$file" | cut -c1-16)" "$(stat -c %s "$file")" "${file#./}" "$origin"
done
