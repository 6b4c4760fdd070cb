# Failing inputs for the memory BIST fault check

`scripts/bist_fault.py` runs the testbench's bist run on a chip netlist once
clean and once for each SRAM given with `--fault`, in which one cell is held
stuck. The faulty cell is planted by a copy of the kit's SRAM core with the
code of `scripts/sim/sram_fault.vh` added, and the instance, word, bit and
value are given as plusargs, so one simulation build serves every case.

The bist run starts BIST eight times, at eight phases of the buffer write,
and reads STATUS and BIST_RESULT over SPI after each done strobe on scan_out.
It also refuses a BIST during a search and runs a search after the BIST,
which together make up most of its 181,112 core cycles. A clean case passes
when the testbench passes. A faulty case passes when every one of the eight
BIST starts ends with bist_done set, bist_pass clear and BIST_RESULT holding
exactly the bit of the faulty SRAM, after exactly one done strobe.

| BIST_RESULT bit | SRAM instance | words x bits |
|---|---|---|
| 0 to 4 | `u_core.u_buffer.u_buf_ram0` to `u_buf_ram4` | 512 x 64 |
| 5 to 7 | `u_core.u_energy.u_energy_ram0` to `u_energy_ram2` | 512 x 32 |
| 8 | `u_core.u_scheduler.u_table_ram` | 64 x 64 |

## Bad inputs

Each command below exits with status 1 and ends with `BIST FAULT FAIL`.

```
python3 scripts/bist_fault.py --netlist build/r18/final.v --work build/bist/final \
    --plant-clean u_core.u_buffer.u_buf_ram4
python3 scripts/bist_fault.py --netlist build/r18/final.v --work build/bist/final \
    --fault u_core.u_buffer.u_buf_ram9
python3 scripts/bist_fault.py --netlist build/r18/final.v --work build/bist/final \
    --fault u_core.u_scheduler.u_table_ram --address 100
```

| input | line printed |
|---|---|
| stuck cell in `u_buf_ram4` during the clean run | `clean: FAIL, a fault was planted in kladno_tb.dut.u_core.u_buffer.u_buf_ram4.u_macro...; bench failed with 16 errors, first: ERROR 538602 ns: STATUS 0x00000004 after BIST, phase 0; BIST_RESULT read 0x010 (u_buf_ram4)` |
| an SRAM that does not exist | `error: u_core.u_buffer.u_buf_ram9.u_macro is none of the nine SRAMs of BIST_RESULT` |
| a word beyond the table SRAM | `error: cell 100:5 is outside u_core.u_scheduler.u_table_ram.u_macro (64 x 64)` |

A missing tool, netlist or model file, a netlist whose SRAM instances are not
the nine above, a build error, a run without the testbench's verdict and a
run over the time limit also fail the check.

## Results on run r18

Final netlist, cell 37:5 stuck at 1, seed 1 of a random start. The model
was built in 215 s on 2 threads, and each run took 4 to 10 s.

| case | line printed |
|---|---|
| clean | `clean: pass, bist_done and bist_pass set, BIST_RESULT 0x000 at all 8 starts` |
| `u_buf_ram4` | `pass, bist_done set and bist_pass clear, BIST_RESULT 0x010 (u_buf_ram4) at all 8 starts` |
| `u_energy_ram1` | `pass, bist_done set and bist_pass clear, BIST_RESULT 0x040 (u_energy_ram1) at all 8 starts` |
| `u_table_ram` | `pass, bist_done set and bist_pass clear, BIST_RESULT 0x100 (u_table_ram) at all 8 starts` |

With cell 511:31 stuck at 0, `u_buf_ram0` read 0x001 and `u_energy_ram2`
0x080 at all eight starts. The clean model also passed from random starts
with seeds 1 to 12, from all ones and from all zeros.

On run r18's synthesized netlist the same four cases gave the same four
lines, with the model built in 134 s.
