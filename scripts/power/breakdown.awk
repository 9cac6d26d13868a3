# Idle and full-load breakdown report

function mw(watts) {
    return sprintf("%.4f", 1e3 * watts)
}

function unit_table(run, title,    count, i, unit, class) {
    printf "%s (mW)\n\n", title
    printf "%-22s %10s %11s %14s %10s %10s\n", "unit", "clock", "sequential", "combinational", "leakage", "total"
    count = sorted_units(run)
    for (i = 1; i <= count; i++) {
        unit = order[i]
        printf "%-22s", unit
        for (class = 1; class <= 3; class++) {
            printf " %*s", width[class], mw(dynamic[run, unit, class_name[class]])
        }
        printf " %10s %10s\n", mw(leak[run, unit]), mw(unit_total[run, unit])
    }
    printf "%-22s", "all cells"
    for (class = 1; class <= 3; class++) {
        printf " %*s", width[class], mw(class_dynamic[run, class_name[class]])
    }
    printf " %10s %10s\n\n", mw(run_leakage[run]), mw(run_total[run])
}

# Sort the units of a run by their total, largest first
function sorted_units(run,    count, unit, i, j, swap) {
    count = 0
    for (unit in units) {
        order[++count] = unit
    }
    for (i = 2; i <= count; i++) {
        for (j = i; j > 1 && unit_total[run, order[j]] > unit_total[run, order[j - 1]]; j--) {
            swap = order[j]; order[j] = order[j - 1]; order[j - 1] = swap
        }
    }
    return count
}

function change(now, was) {
    return sprintf("%+.4f", 1e3 * (now - was))
}

# Rank the unit and class pairs of an idle window
function largest_contributors(run,    count, key, part, unit, i, j, swap) {
    count = 0
    for (key in dynamic) {
        split(key, part, SUBSEP)
        if (part[1] == run) {
            rank_key[++count] = part[2] " " part[3]
            rank_value[count] = dynamic[key]
        }
    }
    for (unit in units) {
        rank_key[++count] = unit " leakage"
        rank_value[count] = leak[run, unit]
    }
    for (i = 2; i <= count; i++) {
        for (j = i; j > 1 && rank_value[j] > rank_value[j - 1]; j--) {
            swap = rank_value[j]; rank_value[j] = rank_value[j - 1]; rank_value[j - 1] = swap
            swap = rank_key[j]; rank_key[j] = rank_key[j - 1]; rank_key[j - 1] = swap
        }
    }
    print "Largest idle contributors, slice " run
    print ""
    printf "%-22s %-14s %10s %8s\n", "unit", "class", "idle (mW)", "share"
    for (i = 1; i <= 10 && i <= count; i++) {
        split(rank_key[i], part, " ")
        printf "%-22s %-14s %10s %7.1f%%\n", part[1], part[2], mw(rank_value[i]), 100 * rank_value[i] / run_total[run]
    }
    print ""
}

function register_table(run,    unit, field, count, i, j, swap) {
    print "Registers in the idle window, slice " run
    print ""
    printf "%-22s %10s %10s %10s %18s\n", "unit", "registers", "clocked", "toggling", "clocked power (mW)"
    count = 0
    for (unit in register_units) {
        split(registers[run, unit], field, " ")
        line[unit] = sprintf("%-22s %10d %10d %10d %18s", unit, field[1], field[2], field[3], mw(field[4]))
        sort_value[unit] = field[4]
        list[++count] = unit
    }
    for (i = 2; i <= count; i++) {
        for (j = i; j > 1 && sort_value[list[j]] > sort_value[list[j - 1]]; j--) {
            swap = list[j]; list[j] = list[j - 1]; list[j - 1] = swap
        }
    }
    for (i = 1; i <= count; i++) {
        print line[list[i]]
    }
    print ""
}

function largest_cells(run,    i, field) {
    print "Largest idle cells, slice " run
    print ""
    printf "%-22s %-14s %10s  %s\n", "unit", "class", "idle (uW)", "instance"
    for (i = 1; i <= top_count[run]; i++) {
        split(top[run, i], field, " ")
        printf "%-22s %-14s %10.3f  %s\n", field[1], field[2], 1e6 * field[3], field[4]
    }
    print ""
}

# Set the full-load window against release 1.1's
function reference_tables(    unit, count, i, j, swap, class, now, was) {
    print "Full-load window against release 1.1 (mW)"
    print ""
    for (i = 1; i <= header_count; i++) {
        print header[i]
    }
    print ""
    printf "%-22s %12s %12s %10s\n", "unit", "release 1.1", "this", "change"
    count = 0
    for (unit in units) {
        compared[++count] = unit
    }
    for (unit in reference_units) {
        if (!(unit in units)) {
            compared[++count] = unit
        }
    }
    for (i = 2; i <= count; i++) {
        for (j = i; j > 1 && unit_total["reference", compared[j]] > unit_total["reference", compared[j - 1]]; j--) {
            swap = compared[j]; compared[j] = compared[j - 1]; compared[j - 1] = swap
        }
    }
    for (i = 1; i <= count; i++) {
        unit = compared[i]
        printf "%-22s %12s %12s %10s\n", unit, mw(unit_total["reference", unit]), mw(unit_total["full", unit]),
            change(unit_total["full", unit], unit_total["reference", unit])
    }
    print ""
    printf "%-22s %12s %12s %10s\n", "class", "release 1.1", "this", "change"
    for (class = 1; class <= 3; class++) {
        now = class_dynamic["full", class_name[class]]
        was = class_dynamic["reference", class_name[class]]
        printf "%-22s %12s %12s %10s\n", class_name[class], mw(was), mw(now), change(now, was)
    }
    printf "%-22s %12s %12s %10s\n", "leakage", mw(run_leakage["reference"]), mw(run_leakage["full"]),
        change(run_leakage["full"], run_leakage["reference"])
    printf "%-22s %12s %12s %10s\n", "full load, all cells", mw(run_total["reference"]), mw(run_total["full"]),
        change(run_total["full"], run_total["reference"])
    print ""
}

BEGIN {
    split("clock sequential combinational", class_name, " ")
    width[1] = 10; width[2] = 11; width[3] = 14
    run_count = split(runs, run_list, " ")
    failed = 0
}

# Files come in the order of the runs, then release 1.1's full-load breakdown if there is one
FNR == 1 {
    file_index++
    run = file_index <= run_count ? run_list[file_index] : "reference"
}

/^#/ {
    if (run == "reference") {
        header[++header_count] = $0
    }
    next
}

$1 == "CELLS" && NF == 6 {
    unit = $2; class = $3
    if (run == "reference") {
        reference_units[unit] = 1
    } else {
        units[unit] = 1
    }
    dynamic[run, unit, class] += $4 + $5
    leak[run, unit] += $6
    unit_total[run, unit] += $4 + $5 + $6
    internal[run, class] += $4
    switching[run, class] += $5
    leakage[run, class] += $6
    class_dynamic[run, class] += $4 + $5
    run_leakage[run] += $6
    run_total[run] += $4 + $5 + $6
    next
}

run == "reference" && $1 ~ /^(REGISTERS|GATE|TOP|TREE)$/ {
    next
}

$1 == "REGISTERS" && NF == 6 {
    registers[run, $2] = $3 " " $4 " " $5 " " $6
    register_units[$2] = 1
    next
}

$1 == "GATE" && NF == 5 {
    gate_unit[$3] = $2
    clock_density[run, $3] = $4
    gated_density[run, $3] = $5
    next
}

$1 == "TOP" && NF == 5 {
    top[run, ++top_count[run]] = $2 " " $3 " " $4 " " $5
    next
}

$1 == "TREE" && NF == 5 {
    tree_count[run, $2 " " $3] = $4
    tree_power[run, $2 " " $3] = $5
    tree_keys[$2 " " $3] = 1
    next
}

# release 1.1's table is its full-load window
$1 == "END" && NF == 2 && $2 == (run == "reference" ? "full" : run) {
    ended[run] = 1
    next
}

{
    printf "unparsed line %d of %s: %s\n", FNR, FILENAME, $0
    failed = 1
    exit 1
}

END {
    if (failed) {
        exit 1
    }
    if (file_index < run_count) {
        print "breakdown incomplete: " file_index " files for the runs " runs
        exit 1
    }
    for (i = 1; i <= file_index; i++) {
        r = i <= run_count ? run_list[i] : "reference"
        if (!ended[r] || run_total[r] <= 0) {
            print "breakdown incomplete: the " r " window needs cell power and an END line"
            exit 1
        }
    }

    print "Idle power by unit and class"
    print ""
    print "Database     " database
    print "Window       " window " cycles of clk_core, seed " seed
    print ""
    print "Clock cells are the buffers, inverters, muxes and gates of the clock trees, each charged to the"
    print "unit of the nearest clock gate above it (clock_root for the ungated trees). Sequential and"
    print "combinational columns hold internal plus switching power, and the leakage of every class is"
    print "in the leakage column. Register clock pins count as sequential internal power."
    print ""

    unit_table("enabled", "Idle window, slice enabled, by unit")
    unit_table("disabled", "Idle window, slice disabled, by unit")
    unit_table("full", "Full-load window by unit")
    if (file_index > run_count) {
        reference_tables()
    }

    print "By class (mW)"
    print ""
    printf "%-14s %-9s %10s %10s %10s %10s\n", "class", "run", "internal", "switching", "leakage", "total"
    for (i = 1; i <= 3; i++) {
        for (r = 1; r <= run_count; r++) {
            name = run_list[r]
            c = class_name[i]
            printf "%-14s %-9s %10s %10s %10s %10s\n", c, name, mw(internal[name, c]), mw(switching[name, c]),
                mw(leakage[name, c]), mw(internal[name, c] + switching[name, c] + leakage[name, c])
        }
    }
    print ""

    largest_contributors("enabled")
    largest_contributors("disabled")

    print "Clock tree cells by kind"
    print ""
    printf "%-22s %-18s %8s %14s %14s %10s\n", "unit", "kind", "cells", "enabled (mW)", "disabled (mW)", "full (mW)"
    for (key in tree_keys) {
        split(key, part, " ")
        printf "%-22s %-18s %8d %14s %14s %10s\n", part[1], part[2], tree_count["full", key], mw(tree_power["enabled", key]),
            mw(tree_power["disabled", key]), mw(tree_power["full", key]) | "sort -k4,4nr"
    }
    close("sort -k4,4nr")
    print ""

    register_table("enabled")
    register_table("disabled")

    # Share of clock edges that each gate passes, from the toggle densities of CLK and GCLK
    print "Clock gates in each window"
    print ""
    printf "%-22s %-60s %10s %10s %10s\n", "unit", "gate", "enabled", "disabled", "full"
    for (gate in gate_unit) {
        for (r = 1; r <= run_count; r++) {
            name = run_list[r]
            open_share[name] = clock_density[name, gate] > 0 ? 100 * gated_density[name, gate] / clock_density[name, gate] : 0
        }
        printf "%-22s %-60s %9.1f%% %9.1f%% %9.1f%%\n", gate_unit[gate], gate, open_share["enabled"], open_share["disabled"],
            open_share["full"] | "sort -k1,1 -k2,2"
    }
    close("sort -k1,1 -k2,2")
    print ""

    largest_cells("enabled")
    largest_cells("disabled")
}
