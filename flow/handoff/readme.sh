#!/bin/bash
# ============================================================================
# readme.sh : README.txt of one level's hand-off folder
# ============================================================================
#
# usage: flow/handoff/readme.sh LEVEL FOLDER

set -euo pipefail

level=$1
folder=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
revision=$(git -C "$root" describe --always --dirty 2>/dev/null || echo unknown)

case $level in
    dlfa_carrier)
        design="carrier partition (dlfa_carrier)"
        merged="SRAM macros"
        ;;
    dlfa_top)
        design="Ebetsu-DLFA top level (dlfa_top)"
        merged="carrier partitions and SRAM macros"
        ;;
    *)
        echo "readme: unknown level $level"
        exit 1
        ;;
esac

corner_name() {
    case $1 in
        slow) echo "slow corner (slow_1p08V_125C)" ;;
        typ)  echo "typical corner (typ_1p20V_25C)" ;;
        fast) echo "fast corner (fast_1p32V_m40C)" ;;
        *) return 1 ;;
    esac
}

# One line for each file, and none for a file that is not known here
describe() {
    local file=$1 stem corner
    case $file in
        "$level.gds")          echo "layout with the $merged merged" ;;
        "$level.lef")          echo "abstract view" ;;
        "$level.v")            echo "final netlist, antenna diodes included" ;;
        "$level"_nominal.spef) echo "parasitics of the flow's extraction, nominal rules" ;;
        "$level"_*_source.sdc)
            stem=${file#"$level"_}
            echo "committed constraints of ${stem%_source.sdc} mode"
            ;;
        "$level"_*.lib | "$level"_*.spef)
            stem=${file#"$level"_}
            corner=$(corner_name "${stem%.*}") || return 1
            case $file in
                *.lib) echo "timing model, $corner" ;;
                *)     echo "sign-off parasitics, $corner" ;;
            esac
            ;;
        "$level"_*_*.sdc)
            stem=${file#"$level"_}
            stem=${stem%.sdc}
            corner=$(corner_name "${stem##*_}") || return 1
            echo "constraints of ${stem%_*} mode, $corner"
            ;;
        reports/*_*.rpt)
            stem=${file#reports/}
            stem=${stem%.rpt}
            corner=$(corner_name "${stem##*_}") || return 1
            echo "own check ${stem%_*}, $corner"
            ;;
        *) return 1 ;;
    esac
}

# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------

rows=$(printf "%-32s %s" File Contents)
for file in $(cd "$folder" && find . -type f ! -name README.txt ! -name SHA256SUMS | sed 's|^\./||' | LC_ALL=C sort); do
    if ! text=$(describe "$file"); then
        echo "readme: no description for $file"
        exit 1
    fi
    rows+=$'\n'$(printf "%-32s %s" "$file" "$text")
done
rows+=$'\n'$(printf "%-32s %s" SHA256SUMS checksums)

{
    echo "$level hand-off views"
    echo
    echo "Views of the $design, written from its final layout"
    echo "by make handoff at revision $revision."
    echo "SHA256SUMS holds the checksum of every other file."
    echo
    echo "The constraints named by corner were written by OpenSTA from the committed"
    echo "constraints, on the final layout with the sign-off parasitics of that"
    echo "corner, and need no sign-off installation. Port delays counted from the"
    echo "mean clock arrival refer to a register's clock pin inside the level, so"
    echo "the netlist must be loaded with them. The committed constraints"
    echo "(*_source.sdc) read the sign-off installation's procedures and are"
    echo "given for reference. The SRAM macros' fast corner is fast_1p32V_m55C."
    if [ -d "$folder/reports" ]; then
        echo
        echo "The reports are the unfiltered logs of the project's own checks at"
        echo "each corner, each with an OWN PASS or OWN FAIL verdict."
    fi
    echo
    echo "$rows"
} > "$folder/README.txt"
