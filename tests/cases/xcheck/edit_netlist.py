#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def statement(text, name):
    pattern = re.compile(r"^\s*\w+\s+" + re.escape("\\" + name + " ") + r"\s*\((.*?)\);", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"edit_netlist: no instance {name}")
    return match


def pin_span(text, match, pin):
    connection = re.compile(r"\." + pin + r"\(\s*([^()\s]+)\s*\)").search(text, match.start(1), match.end(1))
    if not connection:
        sys.exit(f"edit_netlist: no connection on pin {pin}")
    return connection


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with one reset fault.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    subparsers = parser.add_subparsers(dest="edit", required=True)
    drive = subparsers.add_parser("drive", help="an output port driven from the QN of a flop")
    drive.add_argument("port")
    drive.add_argument("flop")
    tie = subparsers.add_parser("tie", help="one pin of an instance tied to a constant")
    tie.add_argument("instance")
    tie.add_argument("pin")
    tie.add_argument("value", choices=["0", "1"])
    arguments = parser.parse_args()
    text = Path(arguments.netlist).read_text()

    # OUTPUT FROM A FLOP
    # The port's own driver is moved to a dangling net, and a buffer from the flop's QN
    # drives the port instead.
    if arguments.edit == "drive":
        port = re.escape(arguments.port)
        driver = re.compile(r"\.(Y|QN|Q)\(\s*" + port + r"\s*\)").search(text)
        if not driver:
            sys.exit(f"edit_netlist: nothing drives {arguments.port}")
        qn = pin_span(text, statement(text, arguments.flop), "QN").group(1)
        text = text[:driver.start()] + f".{driver.group(1)}(xcheck_dangling)" + text[driver.end():]
        buffer = f" BUFx2_ASAP7_75t_R xcheck_from_flop (.A({qn}),\n    .Y({arguments.port}));\n"
        last = text.rindex("endmodule")
        text = text[:last] + buffer + text[last:]
        print(f"drive: {arguments.port} from {arguments.flop} (net {qn})")

    # PIN TIED
    else:
        connection = pin_span(text, statement(text, arguments.instance), arguments.pin)
        text = text[:connection.start(1)] + f"1'b{arguments.value}" + text[connection.end(1):]
        print(f"tie: {arguments.instance} {arguments.pin} from {connection.group(1)} to {arguments.value}")

    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
