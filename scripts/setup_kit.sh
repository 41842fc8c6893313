#!/usr/bin/env bash
# Run-time copies of the IHP SG13G2 PDK and the ORFS platform without any 2048x64 SRAM view
set -euo pipefail

kit_source=${KIT_SOURCE:?KIT_SOURCE must name the installed PDK, e.g. /opt/pdk/ihp-sg13g2}
platform_source=${PLATFORM_SOURCE:?PLATFORM_SOURCE must name the ORFS platform folder}
kit_copy=${KIT_COPY:?KIT_COPY must name the run-time PDK folder}
platform_copy=${PLATFORM_COPY:?PLATFORM_COPY must name the run-time platform folder}
sram_lib_source=${SRAM_LIB_SOURCE:-$kit_source/libs.ref/sg13g2_sram/lib}

withdrawn='*2048x64*'
min_dout_cap_pf=0.064

fail() {
  echo "setup_kit: $*" >&2
  exit 1
}

# Smallest A_DOUT max_capacitance of a Liberty file, in pF, or nothing when the file has none.
dout_max_cap_pf() {
  awk '
    /^[ \t]*capacitive_load_unit[ \t]*\(/ {
      line = $0
      gsub(/[() ;,]+/, " ", line)
      split(line, field, " ")
      scale = field[2]
      unit = tolower(field[3])
      if (unit == "ff") scale = scale / 1000
      else if (unit != "pf") scale = -1
    }
    !inside && /^[ \t]*(bus|pin)[ \t]*\([ \t]*"?A_DOUT/ { inside = 1; depth = 0 }
    inside {
      if ($0 ~ /max_capacitance/) {
        value = $0
        sub(/.*max_capacitance[ \t]*:[ \t]*"?/, "", value)
        sub(/"?[ \t]*;.*/, "", value)
        if (found == 0 || value + 0 < least) least = value + 0
        found = 1
      }
      opened = gsub(/\{/, "{")
      closed = gsub(/\}/, "}")
      depth += opened - closed
      if (depth <= 0 && (opened + closed) > 0) inside = 0
    }
    END {
      if (found && scale > 0) printf "%.6g\n", least * scale
    }
  ' "$1"
}

check_sram_lib() {
  local lib=$1
  local cap
  cap=$(dout_max_cap_pf "$lib")
  [[ -n $cap ]] || fail "no A_DOUT max_capacitance found in $lib"
  if awk -v cap="$cap" -v floor="$min_dout_cap_pf" 'BEGIN { exit !(cap < floor - 1e-9) }'; then
    fail "refusing $lib: A_DOUT max_capacitance is $cap pF, below $min_dout_cap_pf pF"
  fi
}

# Make target a symbolic link to source unless it already is one.
link_file() {
  local source=$1
  local target=$2
  if [[ -L $target && $(readlink "$target") == "$source" ]]; then
    return
  fi
  mkdir -p "$(dirname "$target")"
  rm -rf "$target"
  ln -s "$source" "$target"
}

# Make target a plain copy of source unless its content is already equal.
copy_file() {
  local source=$1
  local target=$2
  if [[ -f $target && ! -L $target ]] && cmp -s "$source" "$target"; then
    return
  fi
  mkdir -p "$(dirname "$target")"
  rm -rf "$target"
  cp "$source" "$target"
}

# Mirror a tree by links, leaving out the withdrawn views and dropping entries the source no longer has.
mirror_tree() {
  local source=$1
  local target=$2
  local path
  mkdir -p "$target"
  while IFS= read -r -d '' path; do
    link_file "$(readlink -f "$source/$path")" "$target/$path"
  done < <(cd "$source" && find . \( -type f -o -type l \) ! -name "$withdrawn" -printf '%P\0')
  while IFS= read -r -d '' path; do
    if [[ ! -e $source/$path || $path == *2048x64* ]]; then
      rm -f "$target/$path"
    fi
  done < <(cd "$target" && find . \( -type f -o -type l \) -printf '%P\0')
}

[[ -d $kit_source/libs.ref ]] || fail "no PDK at $kit_source"
[[ -f $platform_source/config.mk ]] || fail "no ORFS platform at $platform_source"
for folder in "$kit_copy" "$platform_copy"; do
  case $(readlink -f "$folder") in
    "$(readlink -f "$kit_source")" | "$(readlink -f "$platform_source")")
      fail "the copy $folder would overwrite its own source" ;;
  esac
done

# SRAM Liberty to be installed
shopt -s nullglob
sram_libs=("$sram_lib_source"/RM_IHPSG13_*.lib)
(( ${#sram_libs[@]} > 0 )) || fail "no SRAM Liberty in $sram_lib_source"
for lib in "${sram_libs[@]}"; do
  [[ $(basename "$lib") == $withdrawn ]] && continue
  check_sram_lib "$lib"
done

# Kit copy
mirror_tree "$kit_source" "$kit_copy"

# Platform copy
# The platform's SRAM Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, so every view that the kit
# also ships is replaced by a plain copy of the kit's file.
mirror_tree "$platform_source" "$platform_copy"
for lib in "$platform_copy"/lib/RM_IHPSG13_*.lib; do
  replacement=$sram_lib_source/$(basename "$lib")
  [[ -f $replacement ]] || fail "no SRAM Liberty $(basename "$lib") in $sram_lib_source"
  copy_file "$replacement" "$lib"
done

# Final checks on both copies
for lib in "$platform_copy"/lib/RM_IHPSG13_*.lib "$kit_copy"/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*.lib; do
  check_sram_lib "$lib"
done
left=$(find -L "$kit_copy" "$platform_copy" -name "$withdrawn" | head -5)
[[ -z $left ]] || fail "2048x64 views remain: $left"
broken=$(find "$kit_copy" "$platform_copy" -xtype l | head -5)
[[ -z $broken ]] || fail "broken links: $broken"

echo "setup_kit: PDK copy in $kit_copy, platform copy in $platform_copy, no 2048x64 view"
