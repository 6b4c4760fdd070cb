import os
import re
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
LIBS = PDK_ROOT / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = LIBS / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
PRIMITIVES = LIBS / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
PAD_MODELS = LIBS / "sg13g2_io" / "verilog" / "sg13g2_io.v"
SRAM_DIR = LIBS / "sg13g2_sram" / "verilog"
SRAM_MASTERS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]

# The kit's Q outputs switch in the same time step as the clock. Behind a
# clock tree of zero-delay buffers a later flop then samples the new Q and a
# shift register loses bits, so every flop and latch output gets a small delay.
CLOCK_TO_Q = "0.1"


def write_cell_models(path):
    text = CELL_MODELS.read_text()
    modules = re.split(r"(?m)^(?=module\s)", text)
    delayed = []
    output = [modules[0]]
    for module in modules[1:]:
        name = re.match(r"module\s+(\w+)", module).group(1)
        sequential = re.search(r"\bihp_(dff|latch)", module)
        clock_gate = re.search(r"\boutput\s+GCLK\b", module)
        if sequential and not clock_gate:
            module, count = re.subn(r"(?m)^(\s*)buf\s*\(\s*(Q|Q_N)\s*,",
                                    rf"\1buf #({CLOCK_TO_Q}) (\2,", module)
            if count == 0:
                raise RuntimeError(f"no Q output found in the kit model of {name}")
            delayed.append(name)
        output.append(module)
    if not delayed:
        raise RuntimeError(f"no sequential cell found in {CELL_MODELS}")
    Path(path).write_text("".join(output))
    return delayed


def model_files(cell_models):
    files = [str(cell_models), str(PRIMITIVES), str(PAD_MODELS)]
    files += [str(SRAM_DIR / f"{master}.v") for master in SRAM_MASTERS]
    files.append(str(SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    files.append(str(Path(__file__).resolve().parent / "bondpad.v"))
    for name in files:
        if not Path(name).is_file():
            raise RuntimeError(f"model {name} not found")
    return files


# The kit's specify blocks hold constructs that Icarus declines with a
# "sorry" message. Timing checks are not used, so those lines are dropped.
def compiler_messages(text):
    lines = [line for line in text.splitlines() if "sorry: ifnone" not in line]
    return "\n".join(lines)
