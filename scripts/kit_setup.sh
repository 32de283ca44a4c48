#!/usr/bin/env bash
# Run-time ASAP7 views without SLVT, under build/kit
set -euo pipefail

platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
out=${1:-build/kit}
flavors="R L"
macro=fakeram_256x64

rm -rf "$out.tmp"
mkdir -p "$out.tmp/lib" "$out.tmp/lef" "$out.tmp/gds"

# Liberty by corner
# Only the RVT and LVT files are taken. The SRAM-Vt files hold logic cells
# of a third threshold and stay out, like SLVT.
for corner in SS TT FF; do
  list="$out.tmp/lib_$corner.list"
  : > "$list"
  for flavor in $flavors; do
    for group in AO_${flavor}VT_${corner}_nldm_211120 INVBUF_${flavor}VT_${corner}_nldm_220122 \
                 OA_${flavor}VT_${corner}_nldm_211120 SIMPLE_${flavor}VT_${corner}_nldm_211120 \
                 SEQ_${flavor}VT_${corner}_nldm_220123; do
      source_file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_$group.lib* | head -n 1)
      target="$out.tmp/lib/asap7sc7p5t_$group.lib"
      case "$source_file" in
        *.gz) gzip -dc "$source_file" > "$target" ;;
        *) cp "$source_file" "$target" ;;
      esac
      echo "$out/lib/$(basename "$target")" >> "$list"
    done
  done
  # The macro comes last so that the standard cells set the units (ps, fF).
  echo "$out/lib/$macro.lib" >> "$list"
done
cp "$platform/lib/NLDM/$macro.lib" "$out.tmp/lib/"

# LEF and GDS
cp "$platform/lef/asap7_tech_1x_201209.lef" "$out.tmp/lef/tech.lef"
for flavor in $flavors; do
  cp "$platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef" "$out.tmp/lef/cells_$flavor.lef"
  cp "$platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds" "$out.tmp/gds/cells_$flavor.gds"
done
cp "$platform/lef/$macro.lef" "$out.tmp/lef/"

# Tracks and RC values
cp "$platform/openRoad/make_tracks.tcl" "$out.tmp/make_tracks.tcl"
cp "$platform/setRC.tcl" "$out.tmp/set_rc.tcl"
cp "$platform/rcx_patterns.rules" "$out.tmp/"

# refuse stray flavors
if grep -l -E '_ASAP7_75t_(SL|SRAM)\b' "$out.tmp"/lib/*.lib "$out.tmp"/lef/*.lef; then
  echo "kit: SLVT or SRAM-Vt cells left in the views" >&2
  exit 1
fi

rm -rf "$out"
mv "$out.tmp" "$out"
echo "kit: $(ls "$out"/lib | wc -l) Liberty files, $(ls "$out"/lef | wc -l) LEF, $(ls "$out"/gds | wc -l) GDS in $out"
