# Scan shift check

The flow stitches every scan flop (SDFHx*, output QN only) into chains by clock domain, from `scan_in_<clock><n>` to `scan_out_<clock><n>`, with `scan_en` reaching each SE pin through a buffer tree. `scan_check.py` traces these chains in a netlist and then simulates a shift through all of them in Verilator.

## Method

Yosys reads the kit's TT Liberty files without `-lib`, which gives behavioural models of the combinational and flop cells. The Liberty reader drops the ICG cells, so `icg.v` is used as their model (a latch open while CLK is low, enabled by ENA or SE). The macros named in `design.json` and cells without pins are removed, so their outputs are left undriven. Shift never passes through them.

Each chain is traced back from its scan output through buffers, inverters and scan flops to its scan input. The trace gives the chain length and the polarity at the output (a QN flop or an inverter inverts the data once). The trace fails if it meets any other cell, another port, a constant or a flop already on the chain.

Only the logic that can reach a scan output is simulated. A scan flop or clock gate whose SE traces to `scan_en` through buffers alone ignores its D or ENA while `scan_en` is high, so that input is tied off and its cone is left out. A flop or gate with any other SE keeps its full cone. On the ccb netlist this leaves about 38,000 of 119,000 cells.

The testbench holds `scan_en` high, pulses the resets named in `design.json` for 8 cycles, and then clocks every chain clock together at 10 MHz. Each chain receives its own 64-bit pattern. It contains alternating runs (1, 0, 11, 00, 111, 000, 1111, 0000), then a single one in twelve bits, then 32 bits that differ for every chain, so a crossed chain shows another chain's pattern. Each scan output is sampled before every rising edge. A chain passes when its output shows its pattern, with the traced polarity, exactly as many cycles after the input as the chain has flops.

## Checks

| Item | Rule |
|---|---|
| every chain | pattern at the output after exactly the traced length |
| scan flops | each on a chain |
| SE of every scan flop and clock gate | `scan_en` through buffers and an even number of inverters |

The script prints one line for each chain and ends with `SCAN PASS` or `SCAN FAIL`. A failure also prints a line keyed `scan_shift` for `signoff/pending`. The exit code is 1 for a failed check and 2 when the check could not run.

## Targets

| Target | Netlist | Output folder |
|---|---|---|
| `make scan-check` | `SCAN_NETLIST` (default `build/flow-ccb/results/asap7/ccb/base/6_final.v`) | `build/scan-check/ccb` |
| `make scan-check-bad` | `tests/cases/scan_bad_chain.v` | `build/scan-check/bad` |

The bad netlist has two sound chains and four broken ones (SE tied low, a NAND gate in the chain, two flops feeding each other, a flop behind a clock gate with SE tied low). `scan-check-bad` passes only when the check exits with 1 and prints every line listed in `tests/cases/scan_bad_chain.expect`.

## Limits

The simulation is two-state, so an undriven or uninitialised net reads 0, not X. Because every pattern contains both values, a stuck output still fails. All chain clocks are pulsed together, so a flop clocked by the wrong domain's clock is not caught. Only shift is simulated, not capture. The reset ports are driven, but no cell on a shift path reads them.
