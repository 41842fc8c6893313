#!/usr/bin/env bash
# The project's test command: sign-off's lock, design, bench and mutant checks, then the model's self-checks.
set -euo pipefail
cd "$(dirname "$0")/.."
signoff run signoff/cbt.toml --only lock,design,bench,mutants

# Reference model self-checks, which end with the 'N passed, N failed' line
python3 model/test_model.py
