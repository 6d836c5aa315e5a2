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
