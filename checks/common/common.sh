# ==========================================================================
# common.sh
# Database choice and verdict line of the own checks
# ==========================================================================

build_dir=${FLOW_BUILD:-build/slothbear_ldb}
final_database=$build_dir/final.odb

# The named database, else final.odb, else the latest stage database.
# Stages sort by their number, so a rerun of an early stage never wins.
pick_database() {
    local database=${1:-}
    if [ -n "$database" ]; then
        [ -f "$database" ] || { echo "database $database: no such file" >&2; return 1; }
    elif [ -f "$final_database" ]; then
        database=$final_database
    else
        database=$(ls "$build_dir"/[0-9]_*.odb 2>/dev/null | sort -V | tail -n 1)
        [ -n "$database" ] || { echo "no database under $build_dir" >&2; return 1; }
        echo "note: $final_database is not built yet, so the latest stage database is read" >&2
    fi
    echo "$database"
}

# Print the verdict line that the tool wrote, or a failure when it wrote none
verdict() {
    local name=$1 limit=$2 log=$3
    local line
    line=$(grep -E "^CHECK $name (PASS|FAIL) " "$log" | tail -n 1 || true)
    if [ -z "$line" ]; then
        echo "CHECK $name FAIL unread $limit"
        return 1
    fi
    echo "$line"
    [[ $line == "CHECK $name PASS "* ]]
}
