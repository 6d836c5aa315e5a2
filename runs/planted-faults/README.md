# Planted-fault runs

`flow/mutants.py run` applies each row of tests/mutants/table.tsv to a
copy of the tree and runs the check that covers the file
(tests/mutants/checks.tsv). A row counts as caught only when that check
fails; a time-out is not a catch.

## First full run in CI (commit 4888024 tree, on the CI path)

| Row | File | Result | What followed |
|---|---|---|---|
| 7 | rtl/core/cmd_router.v | survived | shown equivalent (the key it changes is always overwritten or ignored), listed as such; row 18 drawn |
| 10 | rtl/txpath/tx_ack_queue.v | check timed out at 900 s | the fault hangs the testbench; unit scripts now stop a simulation after 240 to 600 s, which fails the script |
| 13 | rtl/link/link_rx_align.v | survived | a real gap: no link test made the receiver lose lock; two scenarios added (commit e5dc439) |
| 16, 17 | rtl/lookup/lookup_async_fifo.v | checks timed out | as row 10 |
| others | | caught | |

The whole `make test` took 23 minutes on this machine with other runs beside
it, most of it in these rows.

## Second run (commit 5d0ba95)

Rows 10, 16 and 17 were caught by the shorter stops, row 18 was caught, row
7 was skipped as equivalent and row 14 was skipped because its line is gone
after the context cache was restructured (it then left the table). Row 13
still survived, because the new link scenarios came after this commit.
`make test` took 21 minutes.

## Run on commit c28e7c1

CI ran the table on a clean checkout of commit c28e7c1, and every one of the
15 counted rows was caught (`mutants: 15 passed, 0 failed`). Since the first
runs, rows 9 and 15 left the table because their lines went with the
rebuilt register block and context cache (tests/mutants/removed.tsv), and
row 3's line moved by one in a file where it appears twice, so the row now
names line 69. Rows 19 to 21 were drawn in the rebuilt register block, the
ingress arbiter and the transmit side.

Two rows were not caught at first and each led to a stronger check. Row 5
(port_sync's first stage reset to ones) gave only a one-cycle glitch on the
port counts once the reader's settle time hid it from the record path; the
port receive test now fails any count that steps by more than one frame in
a core cycle or steps back. Row 20 (a command may follow a command only
while a frame waits) let commands stall with no frame traffic; the ingress
arbiter test now has a phase of commands alone.

## Row 3 moved (commit 443d2fb)

The core reset change gave every reset synchronizer a copy port, which
added three lines to the first synchronizer of `rtl/io/toe_resets.v` and
moved row 3's line (the second synchronizer's `reset_async`) from 69 to 74.
The same text also stands on line 65, so the runner's search for a moved
line found two and skipped the row in the CI run of commit 443d2fb (14 rows
caught, row 3 skipped). The row's line number is corrected to 74, and
`flow/mutants.py run 3` then caught it (`tests/io/run.sh` fails).
The CI run of commit b7b4d68 then caught all 15 counted rows.
