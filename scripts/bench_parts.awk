# Each test of the bench logs given, by its STAT part lines: the tests named in 'failing' must fail,
# and every other test must pass. Exits 1 otherwise.
function close_test() {
    if (test == "")
        return
    failed = errors == "" || errors > 0
    if (test in must) {
        seen[test] = 1
        if (failed) caught++
        else missed++
    } else if (failed) {
        broken++
    } else {
        kept++
    }
    if (failed) print run ": " test " fails, " (first == "" ? "with no error printed" : first)
    else print run ": " test " passes"
    test = ""
}
BEGIN {
    total = split(failing, names, " ")
    for (i = 1; i <= total; i++) must[names[i]] = 1
}
FNR == 1 {
    close_test()
    run = FILENAME
    sub(/.*\/run\./, "", run)
    sub(/\.log$/, "", run)
}
/^STAT part / {
    close_test()
    test = $3
    sub(/,$/, "", test)
    errors = ""
    first = ""
}
/^BENCH ERROR/ && test != "" && first == "" { first = $0 }
test != "" && index($0, "STAT checks " test ": ") == 1 { errors = $(NF - 1) }
END {
    close_test()
    for (name in must) if (!(name in seen)) { print label ": no run holds " name; missed++ }
    printf "%s: %d of %d tests fail as they must, %d others pass and %d fail\n", label, caught, total, kept, broken
    exit !(caught == total && missed == 0 && broken == 0)
}
