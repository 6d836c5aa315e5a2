# Cross-port order in frame_sizes

The CI scenario `frame_sizes` failed with one frame more under "tcp out of
order" than the model could place. The frame is the FIN-only segment of
connection 5, sent on port 1 about 0.6 us after the connection's last data
segment had left port 0's PHY. We ran it with `TB_INGRESS_TRACE=1`, which
prints every record the ingress arbiter takes, the stamps of the heads on
show, and the cycles in which the core held each port FIFO's read port since
the previous take. RTL of commit 19838bc, testbench of commit 5aaf325:

```
ingress 147.5044 us: port 0 taken, core time 13035, heads p0 13007 p2 13007, FIFO reads by the core since the last take 0 0 0 0
ingress 148.1378 us: port 3 taken, core time 13092, heads p1 13068 p2 13068 p3 13067, FIFO reads by the core since the last take 55 0 0 0
ingress 148.8156 us: port 1 taken, core time 13153, heads p1 13128, FIFO reads by the core since the last take 57 0 0 0
ingress 149.6267 us: port 0 taken, core time 13226, heads p0 13068, FIFO reads by the core since the last take 66 2 0 0
```

Port 0's record stamped 13068 (connection 5's data) was published soon after
148.0 us, but its descriptor is fetched only once the previous head has been
taken, and only on cycles the core leaves free on the FIFO's read port. The
frame mover was reading port 0's FIFO for a maximum-size frame on 178 of the
190 cycles, so the descriptor reached the head 2.1 us after its stamp. In the
meantime port 1's FIN (stamp 13128, 60 cycles younger) was the only head on
show past the 24-cycle hold-off and was taken at 148.82 us, ahead of the data
it follows.

The scenario's timing is not the cause: the two frames end 0.6 us apart,
far more than the stamp resolution. The cause is in the RTL: `ingress_arb`
orders only the heads it can see, and the hold-off covers only a record that
reaches an empty head. The arbiter must not take a younger head while
another port has a published record whose descriptor is not at its head yet
(or the reader must fetch the next descriptor ahead). No RTL was changed
here.

The specification now gives the order: oldest stamp first, equal stamps to
the lower port, and free for frames that end less than 40 ns apart. The
reference model accepts exactly that (self-test cases at 20 and 60 ns, and
`cross_port_close`), so `frame_sizes` stays a listed miss with this cause.

## Fix

The port reader now shows `desc_pending` while its head is empty and a
published record waits for its descriptor fetch, and `ingress_arb` takes no
frame while any port shows it. The stamp of such a record is unknown until D3
is read, so the arbiter cannot do better than wait. The hold-off still covers
the path from a stamp to the record being known on the core side, which does
not depend on the read port. The port testbench now checks on every record it
takes that this path is at most 16 core cycles (it measures 9 on every bench,
and 127 with `desc_pending` tied low, which shows the check fails). A new case
in the arbiter's testbench holds a known record's fetch off for 190 cycles
while a record 60 cycles younger shows on another port. It fails on the
previous arbiter and passes now, as do random runs with fetches held off up
to 400 cycles.

To vary the start timing, we ran `frame_sizes` with a wait of 0 to 1,531 ns
inserted before the first send (16 offsets: 0, 3, 7, 11, 19, 29, 41, 53, 97,
151, 233, 401, 613, 887, 1009, 1531 ns), and three of the offsets again with
PHY 0 at +50, -50 or +100 ppm and PHY 2 at the opposite, on the RTL before and
after the fix (commits 68476cc and 0033514):

| Run | Before | After |
|---|---|---|
| `frame_sizes` as listed | gap: 1 more counted than the model can place | pass |
| `frame_sizes`, 16 start offsets | 4 fail (0, 3, 19, 401 ns) | 16 pass |
| `frame_sizes`, offsets 0, 19, 401 ns with PHYs 0 and 2 at +/-50 and +/-100 ppm | 8 of 9 fail | 9 pass |
| `hits_line_rate` (long) | 5.953 M frames/s | 5.953 M frames/s |
| `max_size_rate` (long, new) | 0.3251 M frames/s | 0.3251 M frames/s |
| `mixed_size_rate` (long, new) | 0.9581 M frames/s | 0.9584 M frames/s |

The two new long runs were run on the earlier RTL as copies without their
`expect rate` line. The PHYs deliver 5.9530, 0.3251 and 0.9570 M frames/s in
these runs, so no rate was lost. The `expect rate` line of `max_size_rate`
fails when its target is raised to 0.5 M frames/s.

The wait itself was not measured. It can last as long as the frame mover
reads a maximum-size frame from the FIFO of the waiting record (about
2.1 us), and it then holds every port. Every CI scenario not listed as a
known miss passes with the fix, including the latency checks.
