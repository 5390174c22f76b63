# Upolu-BRX model against block port timing

import os
import re
import subprocess
import sys
import time

views, work = sys.argv[1], sys.argv[2]
os.makedirs(work, exist_ok=True)

# Ports compared in each mode
cases = {
    "func": ["adc_data[0]", "adc_data[191]", "adc_valid", "burst_start", "burst_preamble[0]",
             "soft_data[0]", "soft_data[95]", "soft_valid", "reg_req", "reg_addr[0]",
             "reg_wdata[0]", "reg_ack", "reg_rdata[0]", "scan_in[0]", "scan_in[8]",
             "scan_out[0]", "scan_out[8]"],
    "shift": [f"scan_{side}[{chain}]" for side in ("in", "out") for chain in range(9)],
}
corners = ["ss", "ff"]
failures = []


def say(message):
    print(f"Compare: {message}", flush=True)


# Read the netlist's port declarations
declarations = []
directions = {}
with open(f"{views}/upolu_brx.v") as file:
    for line in file:
        match = re.match(r"\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if match:
            direction, _, high, low, name = match.groups()
            declarations.append(line.strip())
            if high is None:
                directions[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    directions[f"{name}[{bit}]"] = direction
        elif line.startswith(" wire") or line.startswith("endmodule"):
            break
names = [re.split(r"\s+", declaration.rstrip(";"))[-1] for declaration in declarations]

# Compare every timed port in functional mode unless told otherwise
# The resets are left out, because the block bounds them with a maximum
# delay that ignores the clock latency, which a port delay cannot copy.
if os.environ.get("COMPARE_PORTS", "all") == "all":
    timed = []
    pin = None
    with open(f"{views}/upolu_brx_ss_late.lib") as file:
        for line in file:
            if match := re.match(r'\s*pin\("([^"]+)"\)', line):
                pin = match.group(1)
            elif re.match(r"\s*timing_type : (setup_rising|rising_edge);", line) and pin not in timed:
                timed.append(pin)
    cases["func"] = [port for port in timed if port not in ("rst_n", "reg_rst_n")]
elif os.environ["COMPARE_PORTS"] != "listed":
    sys.exit(f"Compare: FAIL COMPARE_PORTS is {os.environ['COMPARE_PORTS']}, not listed or all")
say(f"comparing {len(cases['func'])} ports in functional mode and {len(cases['shift'])} in shift mode")

# Write the wrapper around the model
wrapper = f"{work}/compare_wrapper.v"
with open(wrapper, "w") as file:
    file.write(f"module compare_wrapper ({', '.join(names)});\n")
    for declaration in declarations:
        file.write(f"  {declaration}\n")
    file.write(f"  upolu_brx u_block ({', '.join(f'.{name}({name})' for name in names)});\n")
    file.write("endmodule\n")


def run_session(role, mode, corner, ports, reports, extra):
    environment = dict(os.environ, VIEWS_DIR=views, COMPARE_ROLE=role, COMPARE_MODE=mode,
                       COMPARE_CORNER=corner, COMPARE_REPORTS=reports,
                       COMPARE_PORTS=" ".join(f"{{{port}}} {directions[port]}" for port in ports), **extra)
    start = time.time()
    log = reports.replace(".txt", ".log")
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/compare_views.tcl"],
                                env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    say(f"{role} in {mode} mode at {corner.upper()} took {time.time() - start:.0f} s")
    if status != 0:
        failures.append(f"{role} {mode} {corner}")
        say(f"FAIL openroad exited with {status}, see {log}")
        sys.exit(1)


def parse(reports):
    paths = {}
    with open(reports) as file:
        text = file.read()
    for block in re.split(r"^== ", text, flags=re.MULTILINE)[1:]:
        header, _, body = block.partition("\n")
        port, path_delay = header.rsplit(" ", 1)
        path = {}
        lines = body.splitlines()
        for index, line in enumerate(lines):
            numbers = re.findall(r"-?\d+\.\d+", line)
            if "input external delay" in line:
                path["input_delay"] = float(numbers[1])
            elif "output external delay" in line:
                path["output_delay"] = float(numbers[0])
            elif "data arrival time" in line and "arrival" not in path:
                path["arrival"] = float(numbers[0])
            elif "data required time" in line and "required" not in path:
                path["required"] = float(numbers[0])
            elif "clock uncertainty" in line:
                path["uncertainty"] = float(numbers[0])
            elif re.search(r"clock \w+ \((rise|fall) edge\)", line):
                path.setdefault("edges", []).append(float(numbers[1]))
                path.setdefault("clocks", []).append(re.search(r"clock (\w+) \(", line).group(1))
            elif "slack (" in line:
                path["slack"] = float(numbers[0])
        paths[(port, path_delay)] = path if "slack" in path else None
    return paths


results = {}
for mode, ports in cases.items():
    with open(f"{views}/upolu_brx.{mode}.sdc") as file:
        text = file.read().replace("\\\n", " ")
    kept = [line for line in text.split("\n")
            if not re.match(r"\s*(set_input_delay|set_output_delay|current_design)", line)
            and "get_pins" not in line and "get_lib_cells" not in line]
    for corner in corners:
        block_reports = f"{work}/block_{mode}_{corner}.txt"
        run_session("block", mode, corner, ports, block_reports, {})
        block = parse(block_reports)

        # Give each port the delay that it has in the block
        # The block's budgets count from the mean clock arrival at its
        # registers. The model has no registers, so each delay becomes the
        # number that it came to in the block.
        lines = list(kept)
        for port in ports:
            for path_delay in ("max", "min"):
                path = block[(port, path_delay)]
                if path is None:
                    failures.append(f"{port} {path_delay} in {mode} at {corner}")
                    say(f"FAIL the block has no {path_delay} path at {port} in {mode} mode at {corner.upper()}")
                    continue
                if directions[port] == "input":
                    delay = path["input_delay"] - path["edges"][0]
                    lines.append(f"set_input_delay {delay:.5f} -clock {path['clocks'][0]} -{path_delay} -add_delay "
                                 f"[get_ports {{{port}}}]")
                else:
                    delay = path["edges"][-1] + path["uncertainty"] - path["required"]
                    lines.append(f"set_output_delay {delay:.5f} -clock {path['clocks'][-1]} -{path_delay} -add_delay "
                                 f"[get_ports {{{port}}}]")
        model_sdc = f"{work}/model_{mode}_{corner}.sdc"
        with open(model_sdc, "w") as file:
            file.write("\n".join(lines) + "\n")
        model_reports = f"{work}/model_{mode}_{corner}.txt"
        run_session("model", mode, corner, ports, model_reports,
                {"COMPARE_WRAPPER": wrapper, "COMPARE_SDC": model_sdc})
        model = parse(model_reports)
        for key in block:
            results[(mode, corner) + key] = (block[key], model.get(key))

# Print the table
labels = {("input", "max"): "setup", ("input", "min"): "hold",
          ("output", "max"): "clock to output, late", ("output", "min"): "clock to output, early"}
# Count a model as optimistic beyond 0.001 ps
# OpenSTA keeps times in single precision, whose step is about 0.0004 ps at
# 4 ns, so an exact model can differ from the block by a step or two.
tolerance = 0.001
rows = []
differences = {}
optimistic = []
for mode, ports in cases.items():
    for port in ports:
        for path_delay in ("max", "min"):
            label = labels[(directions[port], path_delay)]
            row = [f"``{port}``", mode, label]
            for corner in corners:
                block, model = results.get((mode, corner, port, path_delay), (None, None))
                if block is None or model is None:
                    row += ["none", "none", ""]
                    failures.append(f"{port} {path_delay} {mode} {corner}")
                    continue
                difference = model["slack"] - block["slack"]
                row += [f"{block['slack']:+.1f}", f"{model['slack']:+.1f}", f"{difference:+.1f}"]
                differences.setdefault((label, corner), []).append(difference)
                if difference > tolerance:
                    optimistic.append(f"{label} at {port} in {mode} mode at {corner.upper()}, {difference:+.3f} ps")
            rows.append(row)


def print_table(header, rows):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if len(rows) <= 100:
    print_table(["Port", "Mode", "Check", "SS block", "SS model", "SS diff", "FF block", "FF model", "FF diff"], rows)
else:
    with open(f"{work}/ports.txt", "w") as file:
        sys.stdout = file
        print_table(["Port", "Mode", "Check", "SS block", "SS model", "SS diff", "FF block", "FF model", "FF diff"], rows)
        sys.stdout = sys.__stdout__
    say(f"{len(rows)} rows of port checks are in {work}/ports.txt")

# Summarize each check
# A positive difference is a check that the model passes with more slack
# than the block has, which a chip timed with the model could get wrong.
summary = []
for label in labels.values():
    row = [label]
    for corner in corners:
        values = differences.get((label, corner), [])
        row.append(f"{min(values):+.3f} to {max(values):+.3f}" if values else "none")
    summary.append(row)
print_table(["Check"] + [corner.upper() for corner in corners], summary)
if failures:
    say(f"FAIL {len(failures)} comparisons could not be made")
    sys.exit(1)
for text in optimistic:
    say(f"optimistic: {text}")
if optimistic:
    say(f"FAIL the models are optimistic in {len(optimistic)} of {sum(map(len, differences.values()))} checks")
    sys.exit(1)
say(f"all {sum(map(len, differences.values()))} checks compared, none optimistic; slacks in ps, difference is model less block")
