#!/usr/bin/env bash
# The project's test command: sign-off's lock, design, bench, mutant and coverage checks, the model's self-checks,
# the handshake bench, the variant check, the flow through placement with the floorplan and scan check,
# sign-off's early check of the placed database, and the four-state simulation.
set -euo pipefail
cd "$(dirname "$0")/.."

# Run-time kit copy without the 2048x64 views, used by every sign-off run. The Makefile reads the
# installed kit from PDK_ROOT, so the copy is named for each sign-off run alone.
make setup
kit_copy="$PWD/build/pdk"

# Case data written from the reference model
make cases
PDK_ROOT=$kit_copy signoff run signoff/cbt.toml --only lock,design,bench,mutants,coverage

# Reference model self-checks, which end with the 'N passed, N failed' line
python3 model/test_model.py

# Port reset against the core side of the handshake, a bench that looks inside the design
PDK_ROOT=$kit_copy tb/run.sh handshake_reset

# Sign-off's default variant against the Makefile's last ECO round, and its refusal of a stale one
tests/check_variant.sh
sed 's/^variant = .*/variant = "eco2"/' signoff/cbt.toml > build/stale_variant.toml
if tests/check_variant.sh Makefile build/stale_variant.toml; then
  echo "check_variant: a stale variant was accepted"
  exit 1
fi

# Flow through placement, floorplan and scan targets, and the setup script's refusal
make ci-flow
PDK_ROOT=$kit_copy signoff run signoff/cbt.toml --early build/flow/results/ihp-sg13g2/cbt/base/3_place.odb

# Four-state simulation, and its refusal of an unknown output
make check-four-state check-four-state-refuses
