#!/usr/bin/env python3
# ------------------------------------------------------------------
# prove_mutants.py      Formal proofs of surviving mutants
# ------------------------------------------------------------------
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

CORR = ["rtl/corr/atr_corr_twiddle.sv", "rtl/corr/atr_corr_position.sv", "rtl/corr/atr_corr_lane.sv",
        "rtl/corr/atr_corr_peak.sv", "rtl/corr/atr_corr_seq.sv", "rtl/corr/atr_corr.sv"]

# ------------------------------------------------------------------
# Mutants and controls
# ------------------------------------------------------------------
# A mutant is a list of (file, old, new) edits, each old text found
# exactly once, applied to a renamed copy of its module. Each harness
# must also fail on its control, a nearby edit that does change what it
# compares.

SEQ = "rtl/corr/atr_corr_seq.sv"
PEAK = "rtl/corr/atr_corr_peak.sv"
TOP = "rtl/corr/atr_corr.sv"
LANE = "rtl/corr/atr_corr_lane.sv"
CANCEL = ["rtl/chip/atr_rake_sine.sv", "rtl/chip/atr_cancel_store.sv", "rtl/chip/atr_cancel.sv"]
ACQ = "rtl/chip/atr_acq.sv"

# The write side of one lane, where mutant 18 sets bit 5 of bank 2's
# default address
WRITE_SIDE = "            if (out_valid[lane] && bank_write_kind) begin\n"

# far_valid without its reset (chip mutant 6)
FAR_VALID = ("    always_ff @(posedge clk or negedge rst_n) begin\n"
             "        if (!rst_n) begin\n"
             "            for (int step = 0; step < 5; step++) begin\n"
             "                far_valid[step] <= 1'b0;\n"
             "            end\n"
             "        end else begin\n"
             "            far_valid[0] <= product_issue;\n"
             "            for (int step = 1; step < 5; step++) begin\n"
             "                far_valid[step] <= far_valid[step - 1];\n"
             "            end\n"
             "        end\n"
             "    end\n")
FAR_VALID_UNRESET = ("    always_ff @(posedge clk) begin\n"
                     "        far_valid[0] <= product_issue;\n"
                     "        for (int step = 1; step < 5; step++) begin\n"
                     "            far_valid[step] <= far_valid[step - 1];\n"
                     "        end\n"
                     "    end\n")
FAR_VALID_HELD = ("    always_ff @(posedge clk) begin\n"
                  "        if (rst_n) begin\n"
                  "            far_valid[0] <= product_issue;\n"
                  "            for (int step = 1; step < 5; step++) begin\n"
                  "                far_valid[step] <= far_valid[step - 1];\n"
                  "            end\n"
                  "        end\n"
                  "    end\n")

AHEAD_SHOWN = "    assign ahead_shown     = !select[2] && (ahead_count > {1'b0, select[1:0]});"

# The end of a sweep with the stored gains, where chip mutant 96 flips
# a_now after segment 19 as after the segments before it
SEGMENT_19 = ("                        if (segment == 5'd19) begin\n"
              "                            state <= PHASE;\n")

# The sequencer's RUN arm, where chip mutant 99 gives ctl_busy the value
# of the FINISH arm
RUN_ARM = "                STATE_RUN : begin\n"

PROOFS = {
    # 99: exponent_preamble takes the FINISH arm in every state
    "seq_99": dict(
        harness="seq_peak_miter.sv", top="seq_peak_miter", files=[SEQ, PEAK],
        mutant=[(SEQ, "            ctl_done <= 1'b0;\n            case (state)",
                 "            ctl_done <= 1'b0;\n"
                 "            if (finish_count == 2'd0 && op == OP_PREAMBLE) begin\n"
                 "                exponent_preamble <= exponent_op;\n"
                 "            end\n"
                 "            case (state)")],
        control=[(SEQ, "clear_peaks <= (start_op == OP_FORWARD);", "clear_peaks <= (start_op != OP_SHIFT);")],
        state=[("gold_seq", "gate_seq", "atr_corr_seq", ["exponent_preamble"]),
               ("gold_peak", "gate_peak", "atr_corr_peak", ["insert_magnitude", "ahead_insert_magnitude"])],
        depth=3),

    # 12: every look-ahead entry shown, also at and above the count. The
    # control hides the last valid entry.
    "peak_12": dict(
        harness="peak_shown_miter.sv", top="peak_shown_miter", files=[PEAK],
        mutant=[(PEAK, AHEAD_SHOWN, "    assign ahead_shown     = 1'b1;")],
        control=[(PEAK, AHEAD_SHOWN,
                  "    assign ahead_shown     = !select[2] && (ahead_count > {1'b0, select[1:0]} + 3'd1);")],
        state=[("gold", "gate", "atr_corr_peak", ["pk_lag"])],
        depth=3,
        control_depth=8),

    # 18: bank 2's default write address has bit 5 set
    "corr_18": dict(
        harness="corr_miter.sv", top="corr_miter", files=CORR,
        mutant=[(TOP, WRITE_SIDE, WRITE_SIDE + "                write_address[23] = 1'b1;\n")],
        control=[(TOP, "            bank_wr_addr <= write_address;",
                  "            bank_wr_addr <= write_address | 36'h000800000;")],
        state=[("gold", "gate", "atr_corr", ["bank_wr_addr"])],
        cut=["g_lane?0?.u_lane.product_*"],
        depth=3,
        control_depth=14),

    # chip 6: far_valid never reset. The control holds the chain while
    # rst_n is low.
    "corr_6": dict(
        harness="corr_miter.sv", top="corr_miter", files=CORR,
        mutant=[(TOP, FAR_VALID, FAR_VALID_UNRESET)],
        control=[(TOP, FAR_VALID, FAR_VALID_HELD)],
        defines=["FAR_VALID_FREE"],
        state=[("gold", "gate", "atr_corr", ["far_valid"])],
        cut=["g_lane?0?.u_lane.product_*"],
        depth=6,
        control_depth=12),

    # 108: spec_cs held high. Only spec_cs may differ at the ports; the
    # control holds spec_we high instead.
    "corr_108": dict(
        harness="corr_miter.sv", top="corr_miter", files=CORR,
        mutant=[(TOP, "            spec_cs <= 1'b0;", "            spec_cs_q <= 1'b0;"),
                (TOP, "            spec_cs <= product_issue || spectrum_write;",
                 "            spec_cs_q <= product_issue || spectrum_write;"),
                (TOP, "    logic [31:0] conj_held;\n",
                 "    logic [31:0] conj_held;\n    logic        spec_cs_q;\n\n    assign spec_cs = 1'b1;\n")],
        control=[(TOP, "            spec_we <= spectrum_write;", "            spec_we <= 1'b1;")],
        defines=["SPEC_CS_FREE"],
        state=[("gold", "gate", "atr_corr", ["spec_cs", "spec_cs_q"])],
        cut=["g_lane?0?.u_lane.product_*"],
        depth=3),

    # Lane lemma for 108: an output that leaves with out_valid depends
    # only on valid inputs. The control mixes the item of the cycle
    # before into every output B, whatever that cycle held.
    "lane_108": dict(
        harness="lane_miter.sv", top="lane_miter", files=[LANE],
        mutant=[(LANE, "module atr_corr_lane #(", "module atr_corr_lane #(")],
        control=[(LANE, "        s6_b <= {saturate(sum_b_re[33:15]), saturate(sum_b_im[33:15])};",
                  "        s6_b <= {saturate(sum_b_re[33:15]), saturate(sum_b_im[33:15])} ^ partner_in[31:0];")],
        state=[("gold", "gate", "atr_corr_lane",
                ["s3_p_re", "s3_p_im", "s3_q_re", "s3_q_im", "s3_q_sum", "s3_wx", "s3_w_difference", "s3_w_sum",
                 "product_common", "product_re", "product_im", "s4_p_re", "s4_p_im", "s5_p_re", "s5_p_im",
                 "s5_u", "s5_v", "s6_a", "s6_b", "partner_out", "out_a", "out_b",
                 "first_re", "first_im", "second_re", "second_im"])],
        cut=["product_*"],
        depth=3,
        control_depth=8),

    # chip 96: a_now takes stored bit 15 at the end of segment 19. The
    # control resets a_now to 1. A control at segment 19 would need a
    # replay of twenty sweeps, far deeper than the base case reaches.
    "cancel_96": dict(
        harness="cancel_miter.sv", top="cancel_miter", files=CANCEL, models=["clock_gate_enable.sv"],
        ungate=True,
        mutant=[(CANCEL[2], SEGMENT_19,
                 SEGMENT_19 + "                            a_now <= a_now ^ stored_bits[4'(5'd18 - segment)];\n")],
        control=[(CANCEL[2], "            a_now           <= 1'b0;", "            a_now           <= 1'b1;")],
        state=[("gold", "gate", "atr_cancel", ["a_now", "chip_sign"])],
        cut=["product"],
        depth=3),

    # chip 99: ctl_busy falls in the first RUN cycle, so the pass loop
    # may see it low during an operation. The control resets ctl_busy
    # to 1.
    "busy_99": dict(
        harness="busy_miter.sv", top="busy_miter", files=[ACQ, SEQ], models=["clock_gate_enable.sv"],
        ungate=True,
        mutant=[(SEQ, RUN_ARM, RUN_ARM + "                    if (finish_count == 2'd0) begin\n"
                                         "                        ctl_busy <= 1'b0;\n"
                                         "                    end\n")],
        control=[(SEQ, "            ctl_busy <= 1'b0;\n            ctl_done <= 1'b0;\n",
                  "            ctl_busy <= 1'b1;\n            ctl_done <= 1'b0;\n")],
        state=[("gold_acq", "gate_acq", "atr_acq", []), ("gold_seq", "gate_seq", "atr_corr_seq", ["ctl_busy"])],
        depth=3,
        control_depth=6),
}


# ------------------------------------------------------------------
# Work folder
# ------------------------------------------------------------------
def strip_assertions(text):
    # The RTL's own concurrent assertions are left out: the harness
    # carries the properties, and some of them use SVA that the reader
    # does not take. An assertion may span lines and carry a label, so it
    # is cut up to its semicolon, with its line breaks kept.
    pattern = re.compile(r"^[ \t]*(\w+[ \t]*:[ \t]*)?assert property\b", re.M)
    while match := pattern.search(text):
        depth = 0
        end = match.end()
        while depth or text[end] != ";":
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        text = text[:match.start()] + "\n" * text.count("\n", match.start(), end) + text[end + 1:]
    return text


# Registers behind a clock gate are clocked by clk and load only while
# the gate's enable, which clock_gate_enable.sv puts on the gated net,
# is high. The kit's gate latches the enable while clk is low, so this
# is the same for enables that change only at rising clk edges, and
# the proof needs no second clock. The reset branch of each block is
# kept ahead of the enable.
def ungate(text):
    lines = text.split("\n")
    out = []
    i = 0
    while i < len(lines):
        line = lines[i]
        reset = re.match(r"^( *)always_ff @\(posedge (\w+) or negedge rst_n\) begin$", line)
        plain = re.match(r"^( *)always_ff @\(posedge (\w+)\) begin$", line)
        if reset and reset.group(2) != "clk":
            indent, gated = reset.group(1), reset.group(2)
            out.append(f"{indent}always_ff @(posedge clk or negedge rst_n) begin")
            i += 1
            while not lines[i].startswith(f"{indent}    end else "):
                out.append(lines[i])
                i += 1
            rest = lines[i][len(f"{indent}    end else "):]
            out.append(f"{indent}    end else if ({gated}) begin")
            out.append(f"{indent}    {rest}")
            i += 1
            while lines[i] != f"{indent}end":
                out.append(lines[i])
                i += 1
            out.append(f"{indent}    end")
            out.append(lines[i])
        elif plain and plain.group(2) != "clk":
            out.append(f"{plain.group(1)}always_ff @(posedge clk) if ({plain.group(2)}) begin")
        else:
            out.append(line)
        i += 1
    text = "\n".join(out)
    if left := re.search(r"@\(posedge (?!clk\b)\w+", text):
        sys.exit(f"a register stays on a gated clock: {left.group(0)}")
    return text


def mutate(text, module, edits):
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"edit of {module} matches {text.count(old)} times: {old!r}")
        text = text.replace(old, new)
    return re.sub(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)


def module_of(path):
    return re.search(r"^module (\w+)", (ROOT / path).read_text(), re.M).group(1)


def prepare(proof, edits, work):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    sources = []
    clocks = ungate if proof.get("ungate") else (lambda text: text)
    for path in proof["files"]:
        copy = work / Path(path).name
        copy.write_text(clocks(strip_assertions((ROOT / path).read_text())))
        sources.append(copy.name)
    by_file = {}
    for path, old, new in edits:
        by_file.setdefault(path, []).append((old, new))
    for path, file_edits in by_file.items():
        module = module_of(path)
        copy = work / (Path(path).stem + "_mutant.sv")
        copy.write_text(clocks(mutate(strip_assertions((ROOT / path).read_text()), module, file_edits)))
        sources.append(copy.name)
    for model in proof.get("models", []) + [proof["harness"]]:
        shutil.copy(HERE / model, work / model)
        sources.append(model)
    (work / "state.svh").write_text(state_assertions(proof, work))
    return sources


# ------------------------------------------------------------------
# State correspondence
# ------------------------------------------------------------------
# Every register of the original unit is asserted equal to its copy
# in the mutant, except those named, and assumed equal in the first
# cycle, so that both start from one state. The assertions also
# strengthen the induction.
def registers(module, files, work):
    script = (f"read_slang --top {module} -j 1 {' '.join(files)}; prep -top {module}; flatten; "
              f"write_json {module}.json")
    subprocess.run(["yosys", "-m", "slang", "-q", "-p", script], cwd=work, check=True)
    design = json.loads((work / f"{module}.json").read_text())["modules"][module]
    driven = set()
    for cell in design["cells"].values():
        if "dff" in cell["type"]:
            driven.update(cell["connections"]["Q"])
    names = [cell["parameters"]["MEMID"].lstrip("\\") for cell in design["cells"].values()
             if cell["type"] == "$mem_v2" and not cell["parameters"]["MEMID"].startswith("$")]
    for name, net in design["netnames"].items():
        if not net.get("hide_name") and net["bits"] and all(bit in driven for bit in net["bits"]):
            names.append(name)
    return sorted(names)


def state_assertions(proof, work):
    lines = ["// state correspondence, written by prove_mutants.py", "always @* begin"]
    for gold, gate, module, skipped in proof["state"]:
        files = [Path(path).name for path in proof["files"]] + proof.get("models", [])
        for name in registers(module, files, work):
            if name.split(".")[-1] in skipped:
                continue
            reference = ".".join(part if re.fullmatch(r"[\w\[\]]+", part) else f"\\{part} " for part in name.split("."))
            lines.append(f"    if (started) assert ({gold}.{reference} == {gate}.{reference});")
            lines.append(f"    else assume ({gold}.{reference} == {gate}.{reference});")
    lines.append("end")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------
def run(proof, kind, work, depth):
    edits = proof[kind]
    sources = prepare(proof, edits, work)
    engine = proof.get("engine", "smtbmc yices")
    defines = " ".join(f"-D {macro}" for macro in proof.get(f"{kind}_defines", proof.get("defines", [])))
    config = [
        "[options]", "mode prove", f"depth {depth}",
        "",
        "[engines]", engine, "",
        "[script]",
        f"read_slang --top {proof['top']} -j 1 {defines} {' '.join(sources)}",
        # Case tables become logic again: as ROMs their contents would be
        # free state in the induction step.
        f"hierarchy -top {proof['top']}",
        "proc",
        "memory_map -rom-only",
        "opt_clean",
    ] + (["flatten"] if proof.get("cut") else []) + [
        f"cutpoint w:{copy}.{wire}" for wire in proof.get("cut", []) for copy in ("gold", "gate")] + [
        "",
        "[files]",
    ] + sources + ["state.svh"]
    (work / "proof.sby").write_text("\n".join(config) + "\n")
    result = subprocess.run(["sby", "-j", "1", "-f", "proof.sby"], cwd=work, capture_output=True, text=True)
    (work / "sby.log").write_text(result.stdout + result.stderr)
    status = re.search(r"DONE \((\w+)", result.stdout)
    return status.group(1) if status else "ERROR"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--out", default=str(ROOT / "build/formal"))
    arguments = parser.parse_args()
    failed = 0
    for name in arguments.names or PROOFS:
        proof = PROOFS[name]
        for kind, expected in (("mutant", "PASS"), ("control", "FAIL")):
            depth = proof.get(f"{kind}_depth", proof["depth"])
            start = time.monotonic()
            status = run(proof, kind, Path(arguments.out) / name / kind, depth)
            seconds = time.monotonic() - start
            verdict = "ok" if status == expected else "WRONG"
            if status != expected:
                failed += 1
            print(f"{name:12} {kind:8} {status:7} expected {expected:5} {verdict:5} {seconds:6.0f} s", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
