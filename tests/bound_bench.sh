# Steps shared by the checks that bind a checker into the testbench
# Source it after setting work, rtl and give_up; messages start with the check's tag.

# Copy the sources to $work/rtl and apply a planted fault to the copy; sets rtl and expected
plant_fault() {
  local tag="$1"
  local patch_file="$2"
  rm -rf "$work/rtl"
  cp -r "$rtl" "$work/rtl"
  rtl="$(cd "$work/rtl" && pwd)"
  echo "$tag: $(head -n 1 "$patch_file")"
  expected=$(sed -n 's/^expect: //p' "$patch_file" | head -n 1)
  [ -n "$expected" ] || give_up "$patch_file has no 'expect:' line"
  if ! patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p2 -d "$rtl" \
      < "$patch_file" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log"
    give_up "$(basename "$patch_file") does not apply to $rtl"
  fi
}

# List the bench's sources on $rtl, the models and the checker's files, then build the bench once
build_bound_bench() {
  local tag="$1"
  shift
  local cells=tests/cells
  local files="$work/files.f"
  sed -e "s#^-y rtl\$#-y $rtl#" -e "s#^rtl/#$rtl/#" tb/nct_tb.f > "$files"
  if grep -Eq '^(-y +)?rtl(/|$)' "$files" || ! grep -qxF -- "-y $rtl" "$files"; then
    give_up "could not point tb/nct_tb.f at $rtl"
  fi
  for model in models/*.sv; do
    grep -qxF "$model" "$files" || echo "$model" >> "$files"
  done
  printf '%s\n' "$@" >> "$files"

  echo "$tag: building the bench in Verilator in $work/verilator"
  local build_started=$SECONDS
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -f "$files" -y "$cells" +libext+.v \
      --top nct_tb -Mdir "$work/verilator" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    give_up "the build failed, see $work/build.log"
  fi
  echo "$tag: built in $((SECONDS - build_started)) s"
}
