#!/usr/bin/env bash
# Steps of continuous integration, each a make target or a sign-off run

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
listed=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name: FAILED ($((SECONDS - start)) s)"
  fi
}

# An own check whose miss stands in signoff/pending under its key (a key
# without a colon) does not stop the landing, and is named at the end.
own_step() {
  local name=$1
  local key=$2
  shift 2
  local start=$SECONDS
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed ($((SECONDS - start)) s)"
  elif grep -q "^$key[[:space:]]" signoff/pending; then
    passed=$((passed + 1))
    listed="$listed $name"
    echo "== $name: missed, listed in signoff/pending as $key ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name: FAILED ($((SECONDS - start)) s)"
  fi
}

# Function: lock, design, bench, coverage and mutants on the RTL
step function signoff run signoff/dpd_tile.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci-function

# Lane counts that the RTL accepts, and 5, which must stop elaboration
step lanes make lanes-check

# Flow at full size through detailed routing and the ECO, then its own checks
step flow make final
step layout make ci-flow

# Constraints and taps on the placed design, in every mode and corner
step early signoff run signoff/dpd_tile.toml --early build/dpd_tile/placed.def \
  --out build/signoff/ci-early

# Last netlist of the flow against the RTL, and a changed gate that must fail
step equivalence make equiv-layout EQUIV_LAYOUT_DB="$PWD/build/dpd_tile/final.odb"

# Own checks of the targets that sign-off does not measure
step clock-switch make checks
own_step clock-switch-timed clock_duty make clock-switch-timed \
  CLOCK_TIMED_DB="$PWD/build/dpd_tile/final.odb" CLOCK_TIMED_NETLIST="$PWD/build/dpd_tile/final.v" \
  CLOCK_TIMED_SPEF="$PWD/build/dpd_tile/final.spef"
step clock-switch-timed-bad make clock-switch-timed-bad
step clock-switch-timed-gated make clock-switch-timed-gated \
  CLOCK_TIMED_DB="$PWD/build/dpd_tile/final.odb" CLOCK_TIMED_NETLIST="$PWD/build/dpd_tile/final.v" \
  CLOCK_TIMED_SPEF="$PWD/build/dpd_tile/final.spef"
step scan-shift make scan_shift scan_shift_broken SCAN_DB="$PWD/build/dpd_tile/final.odb"
own_step clock-tree clock_skew make clock-report CLOCK_DESIGN="$PWD/build/dpd_tile/final.odb" \
  CLOCK_SPEF="$PWD/build/dpd_tile/final.spef"
own_step clock-phases clock_duty make clock-phases CLOCK_DESIGN="$PWD/build/dpd_tile/final.odb" \
  CLOCK_SPEF="$PWD/build/dpd_tile/final.spef"
step slvt-share make vt-share CLOCK_DEF="$PWD/build/dpd_tile/final.def"
step clock-bad-inputs make clock-bad-inputs
step floorplan-bad-input make -C tests/cases/floorplan
step integration-bad-input make integration-tables-bad

# Surviving mutants against the RTL, and broken variants that must fail
step mutant-proofs-bad make mutant-proof-27_ack_idle_first mutant-proof-6_bank_wdata_bad mutant-hints-bad
own_step mutant-proofs mutant_proofs make -k -j2 mutant-proofs mutant-proof-107_basis_read_bad
step mutant-miters make mutant-miters mutant-miters-bad
step mutant-gate-probe make mutant-gate-probe mutant-gate-probe-bad

# Power intent of the clock gates and memory reads over every bench run;
# surviving mutants 12 and 107 and the planted faults must fail it
step power-intent make power-intent power-intent-mutants power-intent-bad power-intent-judge-bad

# Hand-off views from the final layout, compared with the committed ones, and
# timed at a small top through the LEF and the models
step handoff make handoff
step views signoff run signoff/dpd_tile.toml --only rebuilt --out build/signoff/ci-views
step context make context-check
step context-bad make context-check-bad handoff-lef-check-bad

echo
if [ -n "$listed" ]; then
  echo "misses listed in signoff/pending:$listed"
fi
if [ "$failed" -ne 0 ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
