#!/usr/bin/env python3
# Functional cell models for netlist simulation

import argparse
import re
import sys

FLAVORS = ("L", "SL")

# Flop and latch outputs get 10 ps, so that data never races a clock edge through the zero-delay clock tree.
STATE_OUTPUT = re.compile(r"^(\s*buf\s*)\((Q|QN),\s*(int_fwire_IQN?|int_fwire_IQ)\);", re.M)


def functional(body):
    body = re.sub(r"\n\s*specify\b.*?\bendspecify\b", "", body, flags=re.S)
    ports = re.match(r"module\s+\w+\s*\(([^)]*)\)", body).group(1).replace(" ", "").split(",")
    delayed = [port for port in ports if re.search(rf"\bdelayed_{port}\b", body)]
    assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
    body = STATE_OUTPUT.sub(r"\1#0.01 (\2, \3);", body)
    return body.replace("endmodule", assigns + "endmodule", 1) if assigns else body


def main():
    parser = argparse.ArgumentParser(description="Write the RVT cell models with their specify blocks taken out, "
                                                 "and copies for the LVT and SLVT cells.")
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()

    modules = 0
    with open(args.output, "w") as out:
        for path in args.models:
            with open(path) as handle:
                text = handle.read()
            pieces = re.split(r"(\bmodule\b.*?\bendmodule\b)", text, flags=re.S)
            copies = []
            for piece in pieces:
                if not piece.startswith("module"):
                    out.write(piece)
                    continue
                body = functional(piece)
                if not re.match(r"module\s+\w+_ASAP7_75t_R\b", body):
                    sys.exit(f"cell models: unexpected module in {path}: {body[:60]}")
                out.write(body)
                modules += 1
                for flavor in FLAVORS:
                    copies.append(re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{flavor}", body))
            for copy in copies:
                out.write(f"\n`celldefine\n{copy}\n`endcelldefine\n")
    print(f"cell models: {modules} cells in {len(FLAVORS) + 1} flavors written to {args.output}")


if __name__ == "__main__":
    main()
