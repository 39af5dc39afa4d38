# ==========================================================================
# common.sh
# Folders, database choice and verdict lines of the own checks
# ==========================================================================

# Layout, output and sign-off folders, the release's by default. They are
# exported because the Tcl sessions read the last two.
build_dir=${FLOW_BUILD:-build/slothbear_ldb}
check_out=${CHECK_OUT:-build/checks}
signoff_dir=${CHECK_SIGNOFF:-build/signoff/slothbear_ldb}
export CHECK_OUT=$check_out CHECK_SIGNOFF=$signoff_dir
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

# Print every verdict line of the name that the tool wrote, or a failure
# when it wrote none. A label keeps only the lines that contain it, so that
# a check with several judged cases is read one case at a time.
verdict() {
    local name=$1 limit=$2 log=$3 label=${4:-}
    local lines
    lines=$(awk -v name="$name" -v label="$label" '
        $1 == "CHECK" && $2 == name && ($3 == "PASS" || $3 == "FAIL") && (label == "" || index($0, label))
        ' "$log" 2>/dev/null || true)
    if [ -z "$lines" ]; then
        echo "CHECK $name FAIL unread $limit${label:+ $label}"
        return 1
    fi
    echo "$lines"
    ! grep -q "^CHECK $name FAIL " <<<"$lines"
}
