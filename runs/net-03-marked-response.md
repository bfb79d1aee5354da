# Network 03: a marked response held back by a pool reset

A write of bit 2 of `reset_request` sets `ctl_reset_pending`, and the
response to that request carries the mark that releases the clk_ctl reset
once it has left. A clk_pool reset resets the single-record link and can
drop the marked response or the `response_sent` pulse, so the bridge also
releases the reset itself when the link is reset under a marked response.
It did so from the first cycle in which it offered the response's first
word. The link takes no word while its clk_ctl side is in reset, so a
response offered in that window was still whole in the bridge, yet the
release came at once, the register file asked for the clk_ctl reset, and
that reset cleared the bridge before the response could be sent.

## Fix

`reg_bridge` now notes a marked response only when its first word is
taken (`response_valid` and `response_ready` on descriptor word 0). Before
that the bridge keeps offering the response through the link reset and
sends it whole afterwards, and its own `response_sent` releases the clk_ctl
reset as for any marked response. Once the first word has been taken, the
reset drops the rest with every packet in the link, and the bridge releases
the reset while the link is in reset, as before. The network specification
(*Register bus*) and the registers document now say that a pool reset
before the response has started only delays it.

## New case

`tb/unit/net` sends a request that writes bit 2 of `reset_request` and then
reads 24 registers, asserts `rst_pool` once the write has executed, and
holds it until the bridge has offered the first descriptor word for 10
clk_ctl cycles. It then releases the pool reset and expects the response
frame (sequence 72, 25 operations, checked field by field) and exactly one
`response_sent`, none of them while the pool was in reset.

On the tree before the fix:

```
net tb: PASS marked response held back by a pool reset is sent after it (held at its first word 1, sent 1)
net tb: FAIL marked response held back by a pool reset releases the reset once it is sent (8 releases during the pool reset, 14 in all)
56 passed, 1 failed
```

The response still reached the pins there only because the testbench's
register file model applies the clk_ctl reset by hand at the end of the
case. In the design the register file asks for it on the first release, so
the response would have been cleared. After the fix:

```
net tb: PASS marked response held back by a pool reset is sent after it (held at its first word 1, sent 1)
net tb: PASS marked response held back by a pool reset releases the reset once it is sent (0 releases during the pool reset, 1 in all)
57 passed, 0 failed
```

## Readback build

The readback testbench in `tb/unit/net` did not build at commit e75db37:

```
%Error: tb/unit/net/tb_readback.sv:242:58: Can't find definition of 'memory' in dotted variable/method: 'chan.scale.gains.memory'
```

The block RAM model now keeps its array inside a generate block
(`checked` or `unchecked`), and the gain RAM of the requantizer uses the
checked one, so the reference is now `chan.scale.gains.checked.memory`. The
figures above were taken with that fix in both trees. Without it, the bench
on the tree before the fix closed with `47 passed, 2 failed` (the readback
build and the new case).

## Not done or not checked

- The loss after the first word has been taken is not counted in any
  register, because nothing is lost that the host could not see: the
  response never arrives, and the reset follows.
- The case checks only a pool reset that covers the first offer. A pool
  reset that begins in the same cycle as the first word is taken was not
  simulated.
