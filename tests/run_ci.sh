#!/usr/bin/env bash
# The project's test command: sign-off's lock, design and bench groups.
set -euo pipefail
cd "$(dirname "$0")/.."
signoff run signoff/cbt.toml --only lock,design,bench
