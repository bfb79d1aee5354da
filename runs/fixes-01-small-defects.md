# Fixes 01: deskew edge flag, tap write queue, snapshot busy hand-over and PLL feedback

The commits named in this record were made on a working branch. Their
changes reach main together as commit 20eb35a.

Four small defects were examined on the tree of commit d920b8f. Three were
fixed (commits 0ec7a59, bf36998 and 9f1e5b3), and the fourth turned out not
to exist, which the resets specification now explains (d8e2712).

## Causes and fixes

`deskew_pair_N` bit 25 (high edge seen) was `eye_high != 127`. A pair
without an eye stores a last tap of 0, and so does every pair before the
first training, so the bit read 1 for both. *Registers* gives bits 6:0 and
14:8 as zero for such a pair and bit 26 as the only flag before a training.
The flag is now kept per pair from the pair result (an eye found whose run
ends below tap 127) and starts at 0. A first version compared the stored
last tap with both 0 and 127 and took about 60 LUT4 more than the 13
flip-flops of the kept flag.

`adc_control` kept a single pending host tap write. While `adc_tap_write`
was high nothing was sent, so of two writes to different pairs on
consecutive clk_ctl cycles only the second was kept. Consecutive writes do
occur, because one register request carries up to 64 operations. The queue
is now a waiting bit per data pair, and the pairs are sent lowest first
with the register value at the time they are sent. A write made during an
adc reset was dropped before, since the replay after the reset sends the
taps in use and not the register values. It now waits in the same bits and
is sent after the replay.

Snapshot busy at the hand-over was checked, and no fix was needed. The
capture unit leaves `SNAP_HELD` only when the release arrives from the pool
side, and the pool sends the release from `RAW_RELEASE`, after `RAW_HELD`.
The capture flag is therefore high for the whole hand-over and falls after
the pool flag. To confirm this, a scratch copy of the top-level testbench
counted clk_ctl cycles in which busy was low while `raw_state` or
`snap_state` was not idle, and the case `snapshot_refusal` was run with it.
With a planted fault (the capture unit idle as soon as the done handshake
takes the snapshot) the probe found the gap:

```
tb_top: PROBE busy low at 271711906, raw_state 1, snap_state 0
tb_top: PROBE 8 clk_ctl cycles with busy low and a snapshot in hand
```

On the tree itself the probe found no such cycle. The case's own 298 checks
passed on both trees, because none of its triggers arrives in that window.

The EHXPLLL model never read CLKFB (design review row X3). It now counts the
rises of the output named by `FEEDBK_PATH` and raises LOCK only after CLKFB
has followed three of them in a row, each within a quarter of the output
period. A rise that CLKFB misses, or a CLKFB rise with no output rise to
follow, drops LOCK. The outputs still start once the input is steady, so a
PLL whose feedback is open keeps running and never locks. With the zero-delay
feedback of `clock_reset`, LOCK now rises two feedback periods (16 ns) later
than before. The new bench `tb/prims/tb_pll_feedback.sv` holds four wrongly
fed PLLs (CLKFB open, on CLKOS, on CLKOS2 2.67 ns after CLKOP, on an
unrelated 100 MHz clock) and a receive PLL whose 1 ns feedback is opened
after lock and closed again.

## Results

| Check | d920b8f | After the fixes |
|---|---|---|
| `tb/unit/capture/run.sh` | 928 passed, 0 failed | 928 passed, 0 failed |
| Scratch copy of the capture bench (`stuck`, `no_pattern`, `request`) with bits 26:24 checked before the first training and for pairs without an eye, and the two tap writes of `request` on consecutive cycles | 316 passed, 56 failed | 372 passed, 0 failed |
| `make sim-prims` | 13 passed, 0 failed | 15 passed, 0 failed |
| `tb_pll_feedback` in Icarus and Verilator | FAIL with 6 wrong results | PASS |

The 56 failures on d920b8f are bit 25 set on 13 pairs before the first
training in each of the three scenarios (39), on the pairs without an eye
(15), and the lost first tap write in `request` and `stuck` (2):

```
capture test: FAIL SCRATCH pair 0 before the first training reads 06000000
capture test: FAIL SCRATCH stuck pair 5 without an eye reads 06000000
capture test: FAIL tap writes reach the delay lines
```

Besides the old model, `tb_pll_feedback` also failed on three faults planted
in the new one. With LOCK following only the running outputs it gave 6 wrong
results. Without the quarter-period window it gave 1 (CLKFB on CLKOS2
locked), and without the count of missed rises it gave 3 (LOCK stayed high
after the feedback was opened).

The project's benches on the tree after the fixes:

```
capture test: logs in .../build/tb-units/capture
928 passed, 0 failed
readback tb: PASS count restored after a ctl reset (16)
63 passed, 0 failed                      (tb/unit/net/run.sh)
run: rxc_loss passed in 4.2 s            (18 passed, 0 failed)
run: snapshot_refusal passed in 18.0 s   (298 passed, 0 failed)
run: deskew_request passed in 17.0 s     (272 passed, 0 failed)
lint: clean
```

The two RTL changes were also synthesized alone (`synth_ecp5 -abc9
-nowidelut` of `adc_control` and `sync_bit`), and the four-state run was
made once on the final tree:

| `adc_control` | LUT4 | FF |
|---|---|---|
| d920b8f | 885 | 484 |
| with the kept edge flag | 874 | 497 |
| with the tap write bits as well | 948 | 505 |

```
tb_top: ADC 9999 samples 0 gaps, PHY 0 errors 0 MDIO accesses, 0 unknown output checks
icarus: passed, no output pin unknown or floating after reset
tb/top/icarus_reset_check.sh         390 s  PASS
```

## Not run

The other top-level cases, the unit benches other than capture and network,
whole-design synthesis and place and route were not run, so the LUT4 figures
above are out of context only. The scratch checks and the busy probe are not
in the tree, and the busy probe ran on a tree whose snapshot logic is that
of d920b8f, which these commits do not change.

The EHXPLLL model still does not move its outputs to cancel a feedback
delay, and a feedback path longer than a quarter period keeps LOCK low where
the device would lock. A host tap write whose tap-port transfer an adc reset
cuts before the capture unit takes it is still lost, because the replay
sends the taps in use and the write had not yet become one. Bits 14:0 and
bits 25:24 of `deskew_pair_N` follow each pair result as it arrives, while
bit 26 changes only when a training ends, so during the reports of a
training, and after a training that a reset cuts short, the word can mix
two trainings. That was not changed.
