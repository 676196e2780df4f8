import os
import re
import subprocess

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STDCELL = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
PRIMITIVES = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
PADS = os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v")
SRAM_DIR = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_CORE = os.path.join(SRAM_DIR, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# CELL DELAYS
# Flops and latches change their outputs 0.1 ns after the clock, so that a zero-delay clock tree cannot race
# the data behind it. Delay gates take their delay from a parameter, zero unless a bench sets it.
CLOCK_TO_OUTPUT = 0.1
DELAY_GATES = ("sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1")


class ModelError(Exception):
    pass


def fail(message):
    raise ModelError(message)


def read(path):
    if not os.path.isfile(path):
        fail("missing kit model " + path)
    with open(path, encoding="latin-1") as handle:
        return handle.read()


def timed_module(match):
    name = match.group(1)
    body = match.group(0)

    # Icarus rejects some of the kit's specify paths, and the timing checks are what drive the
    # delayed copies of the inputs. The block goes and each copy follows its input directly.
    body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
    copies = []
    for declaration in re.findall(r"\bwire\s+(delayed_[^;]*);", body):
        for copy in declaration.split(","):
            copy = copy.strip()
            copies.append("\tassign %s = %s;\n" % (copy, copy[len("delayed_"):]))
    if copies:
        body = re.sub(r"(\bwire\s+delayed_[^;]*;\n)", lambda found: found.group(1) + "".join(copies), body,
                      count=1)

    if re.search(r"\bihp_(dff|latch)", body) and "GCLK" not in body:
        body, count = re.subn(r"\bbuf\s*\((Q|Q_N),", r"buf #(%g) (\1," % CLOCK_TO_OUTPUT, body)
        if count == 0:
            fail("no output buffer to delay in " + name)
    if name in DELAY_GATES:
        body = re.sub(r"\boutput X;", "output X;\n\tparameter real DELAY = 0.0;", body)
        body, count = re.subn(r"\bbuf\s*\(X,", "buf #(DELAY) (X,", body)
        if count != 1:
            fail("no buffer to delay in " + name)
    return body


def prepare(build_dir, sram_names):
    """Write the simulation copies of the kit models and return the files to compile."""
    os.makedirs(build_dir, exist_ok=True)
    cells = re.sub(r"^module\s+(\w+)\b.*?^endmodule\b", timed_module, read(STDCELL), flags=re.S | re.M)
    pads = re.sub(r"\bspecify\b.*?\bendspecify\b", "", read(PADS), flags=re.S)
    files = []
    for name, text in (("cells.v", cells), ("pads.v", pads)):
        path = os.path.join(build_dir, name)
        with open(path, "w") as handle:
            handle.write(text)
        files.append(path)
    files.append(PRIMITIVES)
    for sram in sorted(sram_names):
        path = os.path.join(SRAM_DIR, sram + ".v")
        if not os.path.isfile(path):
            fail("missing kit model " + path)
        files.append(path)
    if sram_names:
        files.append(SRAM_CORE)
    return files


def compile_bench(files, top, output, log, include=None):
    # FUNCTIONAL selects the SRAM model without timing checks
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", output]
    if include:
        command.append("-I" + include)
    command += files
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail("iverilog failed, see %s:\n%s" % (log, open(log).read()[-2000:]))


def run_bench(image, log, timeout, arguments=()):
    command = ["vvp", "-n", image] + list(arguments)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail("simulation passed its time-out of %d s, see %s" % (timeout, log))
    if result.returncode != 0:
        fail("vvp ended with status %d, see %s" % (result.returncode, log))
    return open(log).read()


def netlist_masters(path):
    """Names of the modules that the netlist instantiates, and the name of its top module."""
    if not os.path.isfile(path):
        fail("missing netlist " + path)
    text = open(path).read()
    tops = re.findall(r"^module\s+(\w+)", text, flags=re.M)
    masters = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, flags=re.M))
    masters.discard("module")
    return text, tops, masters
