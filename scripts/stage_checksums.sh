#!/usr/bin/env bash
# Checksums of every saved stage of both levels, for comparing two builds stage by stage.
# A database is also written out as DEF, since the bytes of an .odb can differ between two runs whose
# design is the same (the top's global route stores its inserted buffers' pins in thread order).
set -euo pipefail
build=${1:-build}
out=${2:-$build/checksums.txt}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

bank_files="synth.v synth.odb floorplan.odb global_place.odb place.odb cts.odb global_route.odb route.odb final.odb
  final.v final.spef final.gds views/ldq_bank.lef views/ldq_bank_slow.lib views/ldq_bank_typical.lib views/ldq_bank_fast.lib"
top_files="synth.v synth.odb floorplan.odb global_place.odb place.odb cts.odb global_route.odb route.odb eco.odb eco2.odb eco3.odb
  final.odb final.v final.spef final.gds"

{
  printf '%-6s %-28s %-32s %s\n' level file md5 def_md5
  for level in bank top; do
    files=$bank_files
    [ "$level" = top ] && files=$top_files
    for name in $files; do
      path=$build/$level/$name
      if [ ! -f "$path" ]; then
        echo "stage_checksums: FAIL $path is missing" >&2
        exit 1
      fi
      def=-
      if [[ $name == *.odb ]]; then
        echo "read_db $path; write_def $scratch/stage.def" > "$scratch/def.tcl"
        openroad -no_init -no_splash -exit -threads 1 "$scratch/def.tcl" > "$scratch/def.log" 2>&1 ||
          { tail -3 "$scratch/def.log"; echo "stage_checksums: FAIL cannot write DEF of $path" >&2; exit 1; }
        # The DEF's header carries no date, so its checksum is the design's.
        def=$(md5sum < "$scratch/stage.def" | cut -d' ' -f1)
      fi
      printf '%-6s %-28s %-32s %s\n' "$level" "$name" "$(md5sum < "$path" | cut -d' ' -f1)" "$def"
    done
  done
} > "$out.part"
mv "$out.part" "$out"
cat "$out"
