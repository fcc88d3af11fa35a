#!/bin/bash
# Content keys on a scratch stage

set -uo pipefail

keys_mk=$(realpath "$(dirname "$0")/../keys.mk")
scratch=$1
failures=0

pass() { echo "PASS $1"; }
fail() { echo "FAIL $1"; failures=$((failures + 1)); }

# Set up a stage keyed on one input and one setting, and a control stage that
# follows the input's date
rm -rf "$scratch"
mkdir -p "$scratch"
cd "$scratch" || exit 1
echo "first" > input.txt
cat > Makefile <<EOF
include $keys_mk
WIDTH ?= 14

keyed.txt: keys/stage.key
	cp input.txt \$@
	echo "stage ran" >> runs.log

dated.txt: input.txt
	cp input.txt \$@
	echo "control ran" >> runs.log

keys/stage.key: FORCE
	+\$(call content_key,input.txt,WIDTH)
EOF

# Run make and count the stage runs it made
run() {
    : > runs.log
    make --no-print-directory "$@" > make.log 2>&1
    local status=$?
    sed 's/^/  /' make.log
    return $status
}
runs() { grep -c "^$1 ran" runs.log || true; }

echo "first run"
run keyed.txt dated.txt || fail "first run"
[ "$(runs stage)" = 1 ] && grep -q "key keys/stage.key: new" make.log && pass "first run writes the key and runs the stage" \
    || fail "first run did not run the stage"

echo "second run"
run keyed.txt dated.txt
[ "$(runs stage)" = 0 ] && [ "$(runs control)" = 0 ] && pass "second run runs nothing" || fail "second run ran a stage"

echo "input touched"
key_date=$(stat -c %Y.%y keys/stage.key)
sleep 1
touch input.txt
run -n keyed.txt
grep -q "cp input.txt" make.log && fail "make -n would run the stage on a touched input" \
    || pass "make -n shows no run on a touched input"
run keyed.txt dated.txt
[ "$(runs stage)" = 0 ] && pass "the stage did not run on a touched input" || fail "the stage ran on a touched input"
[ "$(stat -c %Y.%y keys/stage.key)" = "$key_date" ] && pass "the key kept its date" || fail "the key was rewritten"

# The same check on the control stage must fail, or it could not see a rerun
[ "$(runs control)" = 0 ] && fail "the check missed the date-based control's rerun" \
    || pass "the check saw the date-based control run again, as it must"

echo "input changed"
echo "second" > input.txt
run keyed.txt
[ "$(runs stage)" = 1 ] && grep -q "key keys/stage.key changed: input.txt" make.log \
    && pass "a changed input reruns the stage and is named" || fail "a changed input did not rerun the stage"

echo "setting changed"
run keyed.txt WIDTH=18
[ "$(runs stage)" = 1 ] && grep -q "changed: WIDTH" make.log && pass "a changed setting reruns the stage" \
    || fail "a changed setting did not rerun the stage"

echo "key removed"
rm keys/stage.key
run keyed.txt WIDTH=18
[ "$(runs stage)" = 1 ] && pass "a removed key reruns the stage" || fail "a removed key did not rerun the stage"

echo "input missing"
sed -i 's/input.txt,WIDTH/input.txt missing.txt,WIDTH/' Makefile
if run keyed.txt WIDTH=18; then
    fail "make passed with a missing input"
else
    grep -q "cannot read every input" make.log && [ "$(runs stage)" = 0 ] \
        && pass "make failed on a missing input, as it must" || fail "make failed on a missing input without naming it"
fi

if [ "$failures" -eq 0 ]; then
    echo "content keys: every check passed"
else
    echo "content keys: $failures checks failed"
    exit 1
fi
