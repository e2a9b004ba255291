#!/usr/bin/env python3
# Bad inputs for the own checks

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatelevel import CheckError, need_tool, run, verilog_name  # noqa: E402

NET = r"(\\\S+ |[^()\s,]+)"


class FaultError(Exception):
    pass


def read(path):
    with open(path) as stream:
        return stream.read()


def write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as stream:
        stream.write(text)


def say(message):
    print(f"fault: {message}", flush=True)


def statement(text, name):
    """Span of the instance statement of one cell, from its name to the closing ');'."""
    matches = [match for match in re.finditer(r"(?<=\s)" + re.escape(verilog_name(name).rstrip()) + r"\s*\(", text)]
    if len(matches) != 1:
        raise FaultError(f"instance {name} found {len(matches)} times")
    start = matches[0].start()
    return start, text.index(");", start) + 2


def pin_net(body, pin):
    match = re.search(r"\.%s\(\s*%s\s*\)" % (pin, NET), body)
    if not match:
        raise FaultError(f"no pin {pin} in {body[:80]!r}")
    return match


def set_pin(text, name, pin, net):
    start, end = statement(text, name)
    body = text[start:end]
    match = pin_net(body, pin)
    old = match.group(1)
    body = body[:match.start(1)] + net + body[match.end(1):]
    return text[:start] + body + text[end:], old


def tie_high(text):
    match = re.search(r"\bTIEHI\w*\s+(?!spare_)\S+\s*\(\s*\.H\(\s*%s\s*\)" % NET, text)
    if not match:
        raise FaultError("no tie-high cell")
    return match.group(1)


# a tie of the logic, never a spare cluster's, whose net must reach its own cluster alone
def tie_low(text):
    match = re.search(r"\bTIELO\w*\s+(?!spare_)\S+\s*\(\s*\.L\(\s*%s\s*\)" % NET, text)
    if not match:
        raise FaultError("no tie-low cell")
    return match.group(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def net_text(net):
    """Net as written in a connection, with the space that ends an escaped name."""
    net = net.strip()
    return net + " " if net.startswith("\\") else net


def description_rows(path):
    """Rows of a scan description, each with five fields, the lockup column "-" where the file has none."""
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header not in (["chain", "clock", "position", "instance"], ["chain", "clock", "position", "instance", "lockup"]):
            raise FaultError(f"{path}: header {header} is no scan description's")
        rows = []
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise FaultError(f"{path}: cannot read the line {line.strip()!r}")
            rows.append(fields + ["-"] * (5 - len(fields)))
    return rows


def write_description(path, rows):
    write(path, "chain\tclock\tposition\tinstance\tlockup\n" + "".join("\t".join(row) + "\n" for row in rows))


def chain_members(path):
    chains = {}
    for chain, _, position, instance, _ in description_rows(path):
        chains.setdefault(int(chain), []).append((int(position), unescape(instance)))
    return {chain: [name for _, name in sorted(members)] for chain, members in chains.items()}


# faults of the scan chain description and of the layout
def swap_chain(args):
    lines = read(args.input).splitlines(keepends=True)
    rows = [index for index, line in enumerate(lines[1:], start=1)
            if line.split("\t")[0] == str(args.chain) and line.split("\t")[2] in (str(args.position), str(args.position + 1))]
    if len(rows) != 2:
        raise FaultError(f"chain {args.chain} has no positions {args.position} and {args.position + 1}")
    first, second = (lines[row].rstrip("\n").split("\t") for row in rows)
    first[3], second[3] = second[3], first[3]
    lines[rows[0]] = "\t".join(first) + "\n"
    lines[rows[1]] = "\t".join(second) + "\n"
    write(args.output, "".join(lines))
    say(f"chain {args.chain} lists {first[3]} and {second[3]} in swapped order")


def move_pin(args):
    text = read(args.input)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, flags=re.MULTILINE)
    pins = text.index("\nPINS ")
    match = re.compile(r"^\s*- %s \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;" % re.escape(args.pin),
                       re.MULTILINE | re.DOTALL).search(text, pins)
    if not die or not match:
        raise FaultError(f"no DIEAREA or no placed pin {args.pin}")
    x_low, y_low, _, y_high = (int(value) for value in die.groups())
    # put the pin at mid height on the west edge
    place = f"( {x_low} {(y_low + y_high) // 2} ) E"
    text = text[:match.start(1) - 2] + place + text[match.end(3):]
    write(args.output, text)
    say(f"pin {args.pin} moved from ( {match.group(1)} {match.group(2)} ) to {place}")


# faults of the netlist
def skip_scan(args):
    order = chain_members(args.chains)[args.chain]
    if not 0 < args.position < len(order):
        raise FaultError(f"chain {args.chain} has no position {args.position}")
    text = read(args.input)
    start, end = statement(text, order[args.position - 1])
    before = pin_net(text[start:end], "SI").group(1)
    text, old = set_pin(text, order[args.position], "SI", before)
    write(args.output, text)
    say(f"chain {args.chain}: SI of {order[args.position]} taken from {before.strip()} in place of {old.strip()}, "
        f"so {order[args.position - 1]} drops out of the chain")


def unchain_flop(args):
    rows = description_rows(args.chains)
    order = chain_members(args.chains)[args.chain]
    lockups = {int(row[2]): row[4] for row in rows if int(row[0]) == args.chain}
    text = read(args.input)

    # a flop whose neighbours share its clock net and whose links hold no lock-up latch, so that
    # the shorter chain stays a valid one
    def clock_net(name):
        start, end = statement(text, name)
        return pin_net(text[start:end], "CLK").group(1).strip()

    found = None
    for position in range(max(1, args.position), len(order) - 1):
        flop = order[position]
        if flop.startswith("spare_") or lockups[position] != "-" or lockups[position + 1] != "-":
            continue
        if clock_net(order[position - 1]) == clock_net(flop) == clock_net(order[position + 1]):
            found = position
            break
    if found is None:
        raise FaultError(f"chain {args.chain} has no flop from position {args.position} on between two "
                         f"flops of its own clock net")
    flop = order[found]

    # the next flop takes its scan input from this flop's scan input net
    start, end = statement(text, flop)
    before = pin_net(text[start:end], "SI").group(1)
    text, old = set_pin(text, order[found + 1], "SI", before)
    write(args.output, text)

    # the description without the flop, the later positions moved up
    kept = []
    for row in rows:
        if int(row[0]) == args.chain and int(row[2]) >= found:
            if int(row[2]) == found:
                continue
            row[2] = str(int(row[2]) - 1)
        kept.append(row)
    write_description(args.chains_output, kept)
    say(f"chain {args.chain}: {flop} at position {found} left out, SI of {order[found + 1]} taken from "
        f"{before.strip()} in place of {old.strip()}, and the description lists the chain without it")


def drop_spare(args):
    text = read(args.input)
    pattern = re.compile(r"^\s*- (spare_%s_%s) (\S+) [^;]*;\n" % (args.cluster, re.escape(args.type)), re.MULTILINE)
    components = re.search(r"^COMPONENTS (\d+) ;", text, flags=re.MULTILINE)
    match = pattern.search(text, components.end()) if components else None
    if not match:
        raise FaultError(f"no spare {args.type} in a cluster matching {args.cluster} in {args.input}")
    name = match.group(1)

    # take the component out, with its pins on every net
    text = text[:match.start()] + text[match.end():]
    count = int(components.group(1))
    text = text[:components.start()] + f"COMPONENTS {count - 1} ;" + text[components.end():]
    text, pins = re.subn(r" \( %s \S+ \)" % re.escape(name), "", text)
    write(args.output, text)
    say(f"{name} ({match.group(2)}) taken out of the layout, with {pins} pins on its nets")


# session that clears the dont_touch of one spare in a copy of a database
CLEAR_DONT_TOUCH_TCL = """\
read_db $::env(FAULT_ODB)
set inst [[ord::get_db_block] findInst $::env(FAULT_INSTANCE)]
if {$inst eq "NULL"} {
  puts "fault session: no instance $::env(FAULT_INSTANCE)"
  exit 1
}
if {![$inst isDoNotTouch]} {
  puts "fault session: $::env(FAULT_INSTANCE) has no dont_touch to clear"
  exit 1
}
$inst setDoNotTouch 0
write_db $::env(FAULT_OUTPUT)
puts "fault session: dont_touch cleared on $::env(FAULT_INSTANCE)"
"""


def clear_dont_touch(args):
    used = set()
    if args.used:
        used = {line.split("#")[0].strip() for line in read(args.used).splitlines()} - {""}
    pattern = re.compile(r"^spare_%s_%s$" % (args.cluster, re.escape(args.type)))
    name = master = None
    lines = read(args.table).splitlines()
    header = lines[0].split("\t") if lines else []
    if "instance" not in header or "master" not in header:
        raise FaultError(f"{args.table} has no instance and master columns")
    for line in lines[1:]:
        fields = dict(zip(header, line.split("\t")))
        if pattern.match(fields.get("instance", "")) and fields["instance"] not in used:
            name, master = fields["instance"], fields["master"]
            break
    if not name:
        raise FaultError(f"no unused spare {args.type} in a cluster matching {args.cluster} in {args.table}")

    # clear the flag in a router session, since only the router reads its database
    folder = os.path.dirname(os.path.abspath(args.output))
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(folder, "clear_dont_touch.tcl")
    write(script, CLEAR_DONT_TOUCH_TCL)
    command = args.pnr.split() + [script]
    need_tool(command[0])
    env = dict(os.environ, FAULT_ODB=os.path.abspath(args.input), FAULT_INSTANCE=name,
               FAULT_OUTPUT=os.path.abspath(args.output))
    log = os.path.join(folder, "clear_dont_touch.log")
    try:
        run(command, log, env=env, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise FaultError(f"the session took more than {args.timeout} s, see {log}")
    if not os.path.isfile(args.output) or f"fault session: dont_touch cleared on {name}" not in read(log):
        raise FaultError(f"the session wrote no copy, see {log}")
    say(f"{name} ({master}) unused and dont_touch in {args.input}, dont_touch cleared in the copy {args.output}")


def invert_link(args):
    order = chain_members(args.chains)[args.chain]
    if not 0 < args.position < len(order):
        raise FaultError(f"chain {args.chain} has no position {args.position}")
    text = read(args.input)

    # put an inverter between the link's net and the flop's scan input
    # The layout of release 1.1 leaves almost no buffer on a scan link, so the fault adds a cell
    # rather than turning a buffer into an inverter.
    flop = order[args.position]
    net = "fault_inverted_link"
    text, old = set_pin(text, flop, "SI", net)
    declaration = re.search(r"^\s*wire\s", text, flags=re.MULTILINE)
    if not declaration:
        raise FaultError(f"{args.input} declares no wire")
    text = text[:declaration.start()] + f"\n  wire {net};" + text[declaration.start():]
    end = text.rindex("endmodule")
    text = text[:end] + f"  INVx1_ASAP7_75t_R fault_invert (.A({net_text(old)}), .Y({net}));\n" + text[end:]
    write(args.output, text)
    say(f"chain {args.chain}: INVx1 fault_invert put on the link into position {args.position} ({flop}), "
        f"between net {old.strip()} and its SI pin, so the link inverts")


def drop_lockup(args):
    rows = description_rows(args.chains)
    found = [index for index, row in enumerate(rows) if row[4] != "-" and args.chain in (None, int(row[0]))]
    if not found:
        raise FaultError(f"{args.chains} names no lock-up latch" + (f" in chain {args.chain}" if args.chain is not None else ""))
    row = rows[found[0]]
    latch = unescape(row[4])
    text = read(args.input)

    # take the latch out, from the end of the statement before it
    start, end = statement(text, latch)
    data = pin_net(text[start:end], "D").group(1).strip()
    output = pin_net(text[start:end], "Q").group(1).strip()
    text = text[:text.rindex(";", 0, start) + 1] + text[end:]

    # move the latch's loads to its input net
    loads = re.compile(r"(\.\w+\(\s*)%s(?=\s*\))" % re.escape(output))
    text, count = loads.subn(lambda match: match.group(1) + net_text(data), text)
    if not count:
        raise FaultError(f"lock-up latch {latch} drives nothing")
    write(args.output, text)
    row[4] = "-"
    write_description(args.chains_output, rows)
    say(f"chain {row[0]} position {row[2]}: lock-up latch {latch} removed, its {count} load{'s' if count > 1 else ''} "
        f"moved from {output} to {data}, and the description names no latch there")


def lockup_sync(args):
    rows = description_rows(args.chains)
    stage = re.compile(args.stage)
    found = [index for index in range(1, len(rows)) if rows[index][0] == rows[index - 1][0] and rows[index][4] == "-"
             and stage.search(unescape(rows[index - 1][3]))]
    if not found:
        raise FaultError(f"no link from a flop matching {args.stage} in {args.chains}")
    row = rows[found[0]]
    launch = unescape(rows[found[0] - 1][3])
    capture = unescape(row[3])
    taken = [int(match.group(1)) for other in rows if other[0] == row[0]
             for match in [re.fullmatch(r"scan_lockup_\d+_(\d+)", unescape(other[4]))] if match]
    latch = f"scan_lockup_{row[0]}_{max(taken, default=-1) + 1}"
    text = read(args.input)
    if re.search(r"\s%s\s*\(" % re.escape(latch), text):
        raise FaultError(f"the netlist has an instance {latch} already")

    # a latch on the launching clock between the link and the capturing flop's SI pin
    start, end = statement(text, launch)
    clock = pin_net(text[start:end], "CLK").group(1)
    output = f"{latch}_q"
    text, data = set_pin(text, capture, "SI", output)
    start, end = statement(text, capture)
    text = (text[:end] + f"\n  wire {output};\n  {args.cell} {latch} (.CLK({net_text(clock)}), .D({net_text(data)}), "
            f".Q({output}));" + text[end:])
    write(args.output, text)
    row[4] = latch
    write_description(args.chains_output, rows)
    say(f"chain {row[0]} position {row[2]}: lock-up latch {latch} ({args.cell}) inserted between {launch} and "
        f"{capture}, and named in the description")


def gate_test_off(args):
    text = read(args.input)
    low = tie_low(text)
    text, old = set_pin(text, args.gate, "SE", low)
    write(args.output, text)
    say(f"{args.gate} has SE on {low.strip()} in place of {old.strip()}, so its flops hold in shift mode")


def drop_reset(args):
    text = read(args.input)
    high = tie_high(text)
    name = f"{args.synchronizer}.stage1$_DFF_PN0_"
    text, old = set_pin(text, name, "RESETN", high)
    say(f"{name} has RESETN on {high.strip()} in place of {old.strip()}")
    write(args.output, text)


def sram_enable(args):
    text = read(args.input)
    high = tie_high(text)
    text, old = set_pin(text, args.macro, "ce_in", high)
    write(args.output, text)
    say(f"{args.macro} has ce_in on {high.strip()} in place of {old.strip()}")


def slvt(args):
    text, count = re.subn(r"(_ASAP7_75t_)L(?=[\s(])", r"\1SL", read(args.input))
    if not count:
        raise FaultError("no LVT cell")
    write(args.output, text)
    say(f"{count} LVT cells turned into SLVT")


def ungate(args):
    # leave the spare clock gates, whose output is open
    def buffer(match):
        if match.group(2).startswith("spare_"):
            return match.group(0)
        body = match.group(3)
        clock = pin_net(body, "CLK").group(1)
        gated = pin_net(body, "GCLK").group(1)
        return f"BUFx2_ASAP7_75t_{match.group(1)} {match.group(2)}(.A({clock}), .Y({gated}));"

    text, count = re.subn(r"\bICG\w*_ASAP7_75t_(\w+)\s+(\\\S+ |\S+ )\s*\((.*?)\);", buffer, read(args.input),
                          flags=re.DOTALL)
    spares = len(re.findall(r"\bICG\w*_ASAP7_75t_\w+\s+spare_", text))
    if count == spares:
        raise FaultError("no clock gate")
    write(args.output, text)
    say(f"{count - spares} clock gates replaced by buffers, {spares} spare clock gates left")


# faults of the RTL
def drop_rtl_reset(args):
    # the reset branch must set this register alone, and an else must follow it
    pattern = re.compile(r"^([ \t]*)if \((\w+)\)\n[ \t]*%s\s*<=\s*([^;]+);\n[ \t]*else(?: (?=if )|\n[ \t]*)"
                         % re.escape(args.register), re.MULTILINE)
    text = read(args.input)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise FaultError(f"reset branch of {args.register} found {len(matches)} times in {args.input}")
    match = matches[0]
    text = text[:match.start()] + match.group(1) + text[match.end():]
    write(args.output, text)
    say(f"{os.path.basename(args.input)}: {args.register} no longer takes {match.group(3).strip()} "
        f"on {match.group(2)}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a result with one fault in it.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("swap-chain")
    command.set_defaults(run=swap_chain)
    command.add_argument("--chain", type=int, default=5)
    command.add_argument("--position", type=int, default=10)

    command = commands.add_parser("move-pin")
    command.set_defaults(run=move_pin)
    command.add_argument("--pin", default="scan_in[3]")

    command = commands.add_parser("skip-scan")
    command.set_defaults(run=skip_scan)
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, default=5)
    command.add_argument("--position", type=int, default=10)

    command = commands.add_parser("unchain-flop")
    command.set_defaults(run=unchain_flop)
    command.add_argument("--chains", required=True)
    command.add_argument("--chains-output", required=True)
    command.add_argument("--chain", type=int, default=5)
    command.add_argument("--position", type=int, default=10)

    command = commands.add_parser("drop-spare")
    command.set_defaults(run=drop_spare)
    command.add_argument("--cluster", default=r"g\d\d_\d\d", help="pattern of the cluster name")
    command.add_argument("--type", default="nand2")

    command = commands.add_parser("clear-dont-touch")
    command.set_defaults(run=clear_dont_touch)
    command.add_argument("--pnr", required=True, help="router command that runs a Tcl script")
    command.add_argument("--table", required=True, help="table of the spare stage (spares.tsv)")
    command.add_argument("--used", help="spare instances put to use by an ECO, one a line")
    command.add_argument("--cluster", default=r"g\d\d_\d\d", help="pattern of the cluster name")
    command.add_argument("--type", default="nand2")
    command.add_argument("--timeout", type=int, default=600)

    command = commands.add_parser("invert-link")
    command.set_defaults(run=invert_link)
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, default=5)
    command.add_argument("--position", type=int, default=10)

    command = commands.add_parser("drop-lockup")
    command.set_defaults(run=drop_lockup)
    command.add_argument("--chains", required=True)
    command.add_argument("--chains-output", required=True)
    command.add_argument("--chain", type=int)

    command = commands.add_parser("lockup-sync")
    command.set_defaults(run=lockup_sync)
    command.add_argument("--chains", required=True)
    command.add_argument("--chains-output", required=True)
    command.add_argument("--stage", default=r"^u_afifo\..*\.stage1(\[\d+\])?(\$|$)")
    command.add_argument("--cell", default="DLLx1_ASAP7_75t_R")

    command = commands.add_parser("gate-test-off")
    command.set_defaults(run=gate_test_off)
    command.add_argument("--gate", default="u_afifo.g_entry[5].u_cg.u_icg")

    command = commands.add_parser("drop-reset")
    command.set_defaults(run=drop_reset)
    command.add_argument("--synchronizer", default="u_rst_core")

    command = commands.add_parser("drop-rtl-reset")
    command.set_defaults(run=drop_rtl_reset)
    command.add_argument("--register", default="head_valid")

    command = commands.add_parser("sram-enable")
    command.set_defaults(run=sram_enable)
    command.add_argument("--macro", default="u_itx.u_tp0.u_mem")

    command = commands.add_parser("slvt")
    command.set_defaults(run=slvt)

    command = commands.add_parser("ungate")
    command.set_defaults(run=ungate)

    for command in commands.choices.values():
        command.add_argument("input")
        command.add_argument("output")
    args = parser.parse_args()
    try:
        args.run(args)
    except (FaultError, CheckError, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"fault: error: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
