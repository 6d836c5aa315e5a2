# Reads a nextpnr log and prints one line when router2 is diverging: the
# overused-wire count has not reached a new low for 30 iterations and stands
# at more than twice its low and 50 above it, or iteration 400 is reached.
# Prints nothing otherwise. Used by flow/pnr.sh while nextpnr runs.
/ iter=[0-9]+ wires=[0-9]+ overused=[0-9]+ / {
    for (i = 1; i <= NF; i++) {
        if ($i ~ /^iter=/)     it = substr($i, 6) + 0
        if ($i ~ /^overused=/) ov = substr($i, 10) + 0
    }
    if (low == "" || ov < low) { low = ov; low_it = it }
}
END {
    if (it == "") exit
    if (it >= 400 || (it - low_it >= 30 && ov > 2 * low && ov > low + 50))
        printf "iteration %d: %d overused wires, lowest %d at iteration %d\n", it, ov, low, low_it
}
