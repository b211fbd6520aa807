# Top-level bench

## Files

- `model/frltx_model_pkg.sv`: reference model. Video packing and line geometry, RS(255,251) block parity,
  scrambler, 16b/18b code, gearbox words, super block and character block layout, pacing envelope, a reference
  framer and serializer, the PHY decoder and the framing check.
- `tb/frltx_tb_pkg.sv`: records of expected lines and packets.
- `tb/frltx_tb.sv`: top, clocks, the design as `dut`. It includes `frltx_tb_link.svh` (PHY decoding and stream
  checks), `frltx_tb_source.svh` (sources, formatter and ingress models, register model) and
  `frltx_tb_tests.svh` (scenarios).
- `tests/latency/frltx_latency_tb.sv`: read-to-pin latency test, not part of the sign-off bench.

## Build

From the repository root, with the RTL file list and the kit clock cells:

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -Itb \
      --top-module frltx_tb -Mdir build/tb/obj -o bench \
      rtl/frltx_pkg.sv rtl/<other modules>.sv models/fakeregfile_128x64.v models/fakeregfile_64x64.v \
      <ICGx2_ASAP7_75t_SL and OR2x2_ASAP7_75t_SL models> \
      model/frltx_model_pkg.sv tb/frltx_tb_pkg.sv tb/frltx_tb.sv

The bench entry of the design description:

    "bench": {"top": "frltx_tb", "files": ["model/frltx_model_pkg.sv", "tb/frltx_tb_pkg.sv", "tb/frltx_tb.sv"],
              "inc": ["tb"], "plusargs": ["+test=formats", "+test=lanes3", "+test=long_lines", "+test=buffers",
              "+test=packets", "+test=resets", "+test=reset_phases", "+test=registers", "+test=workload",
              "+test=testmode", "+test=random +seed=1", "+test=random +seed=2"]}

Run each entry from the root, for example `build/tb/obj/bench +test=workload +period_ns=1`. `+verbose` prints
each register access and line start.

The latency test builds the same way with `tests/latency/frltx_latency_tb.sv` in place of the three bench files
(the model package stays) and `--top-module frltx_latency_tb`.

## Runs

| run | covers |
| --- | --- |
| formats | 4:4:4, 4:2:2, 4:2:0 at 8, 10 and 12 bits, DSC with odd byte counts, one-beat lines, WIDTH low bits, back-to-back packets, lines and islands both waiting |
| lanes3 | three lanes in four modes with pacing, an 8K line, refused LINK, VIDEO, WIDTH and PACE writes while enabled |
| long_lines | 6,450-, 4,773- (4:2:0 and DSC) and three 8,640-character lines, 1,080-word lines cut after more than 1,024 words by vid_eol and by vid_sol |
| buffers | line and packet buffers full under pacing, paced rate, deep burst, starved mapper, full rate, pacing at 7 characters in 3 cycles, the beats taken while the link is disabled, a burst of three lines in every format and depth with at most 9 cycles of vid_ready low |
| packets | early tlast, three-beat packet, 300 beats without tlast, 20 packets after, a pix reset after each beat of a packet, lines one beat short and long, vid_sol inside a line, beats outside lines, ERRORS, lines cut early by vid_eol and by vid_sol |
| resets | each reset alone in traffic in four and three lanes, first accesses after each reset, lane-count write while running, frl reset with frl_clk stopped, reset pulses shorter than a clock period, configuration writes while the frl or pix domain is held in reset |
| reset_phases | each reset at ten phases of its clock in traffic |
| registers | reset values, masks, PSLVERR cases, ignored address bits, enable cleared and set at once, CTRL writes on consecutive transfers with and without a new lane count and mode between them, disable in mid-line and a new mode, a format write inside a run of consecutive writes, lines with WIDTH 0 and the line after them |
| workload | 8K 4:2:0 12-bit video with packets, then DSC; prints `FIGURE link_chars_per_kcycle` and `FIGURE cycles` |
| testmode | slow capture on scan_clk, an at-speed frl capture of exactly two cycles, frl and apb resets in test mode |
| random | random modes, gaps, malformed packets and disturbances |

`+test=frame` is not a sign-off run and stays out of the design description. It sends one whole 8K 4:2:0
12-bit frame of 4,320 lines with a few hundred packets and checks every line against the model, SOF on the
first line, the line count and that no line is short. It takes minutes, and `tests/frame/run` (`make
test_frame`) runs it. `+frame_spoil_line=N` spoils the last expected character of line N, so that the run
is seen to fail.

The testmode run toggles scan_clk with a 10 ns period. Every run decodes `phy_data` and `phy_lane_en` each cycle and checks framing, parity, scrambling, the data slot
grammar, every line and packet against the model, the turn rule, blanking while work waits, the video count of
each unit, pacing, buffer fill, reset behaviour of the ports and the registers it reads.

## Accumulator widths

The bench instantiates the design with no parameter, at its own `ACC_WIDTH` of 768. tests/widths
(`make test_widths`) runs the same twelve runs at 384 and 512 on a copy of the RTL whose `ACC_WIDTH`
default differs in that one line.

## Mutants that survive

Sign-off's mutation check in run 15 caught 29 of 30 mutants over all modules and 19 of 20 in control
logic. The two survivors are in pkt_ingress and change nothing that the ports can show, by the reasoning
below, and no test was found for them.

| mutant | change | why no port shows it |
| --- | --- | --- |
| pkt_ingress wr_data[42] stuck at 1 when no beat is accepted | the packet buffer's write data while its write enable is low | an accepted beat always loads the data again before the write |
| pkt_ingress `!discard_q` stuck at 1 in wr_valid | discarded beats are written at the tentative pointer | the next good packet's first beat overwrites that slot before any read, and no write happens into a full buffer |
