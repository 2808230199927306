#!/usr/bin/env bash
# ============================================================================
# run_cases.sh  Model cases that must fail with a fix off
# ============================================================================
set -eu -o pipefail

table=$1
out=$2
source_dir=$(dirname "$table")

rumur=${MODEL_RUMUR:-rumur}
cc=${MODEL_CC:-gcc}
cflags=${MODEL_CFLAGS:--std=c11 -O2 -mcx16}
flags=${MODEL_FLAGS:---deadlock-detection stuck}
limit=${MODEL_CASE_SECONDS:-900}

trim() {
    local text=$1
    text=${text#"${text%%[![:space:]]*}"}
    text=${text%"${text##*[![:space:]]}"}
    printf '%s' "$text"
}

mkdir -p "$out"
failed=0

while IFS='|' read -r name model threads overrides expect; do
    name=$(trim "$name")
    [[ -z $name || $name == \#* ]] && continue
    model=$(trim "$model")
    threads=$(trim "$threads")
    expect=$(trim "$expect")

    # switch the fixes
    cp "$source_dir/$model.m" "$out/$name.m"
    for setting in $overrides; do
        constant=${setting%%=*}
        value=${setting#*=}
        count=$(grep -cE "^  $constant +:" "$out/$name.m" || true)
        if [[ $count -ne 1 ]]; then
            echo "FAIL $name: constant $constant found $count times"
            failed=1
            continue 2
        fi
        sed -i -E "s/^(  $constant +: )[^;]*;/\1$value;/" "$out/$name.m"
    done

    # build and run
    # shellcheck disable=SC2086
    "$rumur" --quiet --threads "$threads" $flags --output "$out/$name.c" "$out/$name.m"
    # shellcheck disable=SC2086
    $cc $cflags -o "$out/$name" "$out/$name.c" -lpthread

    if [[ $expect == pass ]]; then
        if timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 \
           && grep -q 'No error found' "$out/$name.log"; then
            printf 'ok   %-26s pass, %s\n' "$name" \
                "$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log")"
        else
            echo "FAIL $name: expected a pass"
            failed=1
        fi
    elif timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1; then
        echo "FAIL $name: passed with its fix off"
        failed=1
    elif grep -qF "$expect" "$out/$name.log"; then
        printf 'ok   %-26s %s, %s\n' "$name" "$expect" \
            "$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log")"
    else
        echo "FAIL $name: expected \"$expect\""
        grep -E 'failed|violated|error' "$out/$name.log" | grep -v 'states explored' | head -n 3
        failed=1
    fi
done < "$table"

exit $failed
