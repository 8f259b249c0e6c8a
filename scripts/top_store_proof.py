import argparse
import json
import sys


def name(text):
    return text if text.isidentifier() else "\\" + text + " "


def width(port):
    return len(port["bits"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sides", help="JSON of the modules original and mutant")
    parser.add_argument("output", help="Verilog of the proof top")
    parser.add_argument("--start", action="append", default=[],
                        help="output that is equal at the start only")
    args = parser.parse_args()

    modules = json.load(open(args.sides))["modules"]
    original = modules["original"]["ports"]
    mutant = modules["mutant"]["ports"]

    inputs = [n for n, p in original.items() if p["direction"] == "input"]
    outputs = [n for n, p in original.items() if p["direction"] == "output"]
    free = [n for n, p in mutant.items()
            if p["direction"] == "input" and n not in original and not n.endswith(".i")]
    # expose -cut gives each register of the mutant an input named after it
    # with .i, which the original's register drives.
    cuts = [n for n, p in mutant.items()
            if p["direction"] == "input" and n.endswith(".i")]
    stored = [n for n in inputs if n.endswith(".stored")]

    # Both sides must give the same outputs, and a name that matches nothing
    # must not leave the proof with less to do.
    missing = [n for n in cuts if n[:-2] not in outputs]
    unlike = sorted(set(outputs) ^ {n for n, p in mutant.items() if p["direction"] == "output"})
    unknown = [n for n in args.start if n not in outputs]
    if missing or unlike or unknown or not cuts or len(stored) != 2 or len(free) != 2:
        sys.exit(f"top_store_proof: sides do not match: cuts {missing} of {len(cuts)}, "
                 f"outputs {unlike}, start {unknown}, stored words {stored}, free inputs {free}")

    lines = ["module top_store_proof ("]
    lines.append(",\n".join(f"    input wire [{width(mutant[n]) - 1}:0] {name(n)}"
                            for n in inputs + free))
    lines.append(");")
    lines.append("")

    for side in ("original", "mutant"):
        for n in outputs:
            lines.append(f"    wire [{width(original[n]) - 1}:0] {name(side + '_' + n)};")
    lines.append("")

    for side in ("original", "mutant"):
        pins = [f"        .{name(n)}({name(n)})" for n in inputs]
        pins += [f"        .{name(n)}({name(side + '_' + n)})" for n in outputs]
        if side == "mutant":
            pins += [f"        .{name(n)}({name(n)})" for n in free]
            pins += [f"        .{name(n)}({name('original_' + n[:-2])})" for n in cuts]
        lines.append(f"    {side} u_{side} (\n" + ",\n".join(pins) + "\n    );")
        lines.append("")

    def equal(names):
        return " &&\n        ".join(f"{name('original_' + n)} == {name('mutant_' + n)}"
                                     for n in names) or "1'b1"

    always = [n for n in outputs if n not in args.start]
    lines.append(f"    wire same =\n        {equal(always)};")
    lines.append(f"    wire same_start =\n        {equal(args.start)};")
    lines.append("""
    reg clk_last;

    always @($global_clock)
        clk_last <= clk;

    always @(*) begin
        if ($initstate)
            assume (same && same_start);
        else
            assume (clk != clk_last);
        assert (same);
    end

endmodule""")

    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"top_store_proof: {len(always)} outputs compared, {len(cuts)} registers shared, "
          f"{len(free)} free inputs of the mutant")


if __name__ == "__main__":
    main()
