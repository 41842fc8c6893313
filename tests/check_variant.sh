#!/usr/bin/env bash
# Sign-off must judge the round that the Makefile delivers: each configuration's default variant is the last of
# ECO_ROUNDS (FINAL). Arguments: a Makefile and configurations, by default the project's own.
set -euo pipefail
cd "$(dirname "$0")/.."

makefile=${1:-Makefile}
shift || true
configs=("$@")
[ ${#configs[@]} -gt 0 ] || configs=(signoff/cbt.toml signoff/cbt_1_1_proof.toml)

# FINAL is the Makefile's own name for the delivered round, so make is asked for it rather than the
# ECO_ROUNDS line parsed again here.
final=$(make -s --no-print-directory -f "$makefile" --eval 'check-variant-final: ; @echo $(FINAL)' \
  check-variant-final)
if [ -z "$final" ]; then
  echo "check_variant: FAIL, no FINAL in $makefile"
  exit 1
fi

status=0
for config in "${configs[@]}"; do
  variant=$(sed -n 's/^variant = "\(.*\)"$/\1/p' "$config")
  if [ "$variant" != "$final" ]; then
    echo "check_variant: FAIL, $config reads '${variant:-nothing}', the Makefile delivers $final"
    status=1
  else
    echo "check_variant: $config reads $final"
  fi
done
exit $status
