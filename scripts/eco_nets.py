#!/usr/bin/env python3
"""Nets of the release 2.0 netlist that the release 2.1 spare-cell change connects to.

Register outputs and inputs are found by pin. The others (error flags, lowest bank in
error, several, the access strobe and address decodes) are found by what they compute:
the cone behind the registers they feed is simulated from random leaf values, and a net
is taken where its values equal the reference on every vector, within the cases named.
The gate list is then simulated on the same vectors against the release 2.1 next state
of more and of read data bit 4, written from the interface note, and the net map is
written only when every vector agrees. Equivalence of the changed layout is proved by
sign-off; this is the plan's own check.
"""
import argparse
import glob
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_cone import Netlist, python_function  # noqa: E402

BANKS = 8
ROW_BITS = 8
WIDTH = 1 << 13
ONES = (1 << WIDTH) - 1
SPARE_MASTERS = {
    "inv": "INVx2_ASAP7_75t_L", "buf": "BUFx2_ASAP7_75t_L", "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L", "ao21": "AO21x1_ASAP7_75t_L", "ao22": "AO22x1_ASAP7_75t_L",
    "oa21": "OA21x2_ASAP7_75t_L", "oa22": "OA22x2_ASAP7_75t_L", "xor2": "XOR2x1_ASAP7_75t_L",
}

# REGISTERS
BANK_REG = "g_bank[{bank}].u_bank.{name}$_SDFF_PP0_"
LOG_REG = "u_err_log.{name}$_SDFFE_PP0P_"
ROW_REG = "u_err_log.l5_row[{index}]$_DFF_P_"
ADDRESS_REG = "u_handshake.acc_addr[{index}]$_DFFE_PP_"
WRITE_REG = "u_handshake.acc_write$_DFFE_PP_"
RESET_REG = "u_core_reset_sync.reset_n$_DFF_P_"
REQUEST_REG = "u_handshake.u_request_sync.q$_DFF_P_"
ACKNOWLEDGE_REG = "u_handshake.acknowledge$_SDFFE_PP0P_"
READ_REG = "u_handshake.read_data[{index}]$_DFFE_PP_"
MORE_PIN = LOG_REG.format(name="more") + "/D"
READ_PIN = READ_REG.format(index=4) + "/D"


def read_gates(path):
    gates, loads = [], []
    for line in open(path):
        line = line.split("#")[0].split()
        if not line:
            continue
        if line[0] == "load":
            loads.append((line[1], line[2]))
            continue
        name, function, _cluster, *pins = line
        if function not in SPARE_MASTERS:
            sys.exit(f"eco_nets: gate {name} has no spare function {function}")
        gates.append((name, function, dict(pin.split("=", 1) for pin in pins)))
    return gates, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the net map")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    libs = [path for path in sorted(glob.glob(os.path.join(options.lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*")))
            if "SRAM" not in path and "FAKE" not in path]
    netlist = Netlist(options.netlist, libs)
    gates, loads = read_gates(options.gates)

    def pin_net(instance, pin):
        if instance not in netlist.instances or pin not in netlist.instances[instance][1]:
            sys.exit(f"eco_nets: no pin {instance}/{pin} in the netlist")
        return netlist.instances[instance][1][pin]

    nets = {}
    for bank in range(BANKS):
        nets[f"lport_n_{bank}"] = pin_net(BANK_REG.format(bank=bank, name="l5_port"), "QN")
    for index in range(2 * ROW_BITS):
        nets[f"l5_row_n_{index}"] = pin_net(ROW_REG.format(index=index), "QN")
    for index in range(ROW_BITS):
        nets[f"row_field_n_{index}"] = pin_net(LOG_REG.format(name=f"row_field[{index}]"), "QN")
    for index in range(4):
        nets[f"bank_field_n_{index}"] = pin_net(LOG_REG.format(name=f"bank_field[{index}]"), "QN")
    nets["more_n"] = pin_net(LOG_REG.format(name="more"), "QN")
    nets["more_next"] = pin_net(LOG_REG.format(name="more"), "D")
    nets["read_next_4"] = pin_net(READ_REG.format(index=4), "D")

    # CONE AND LEAVES
    order, leaves = netlist.cone([nets["more_next"], nets["read_next_4"]]
                                 + [pin_net(LOG_REG.format(name=f"bank_field[{index}]"), "D") for index in range(4)]
                                 + [pin_net(LOG_REG.format(name=f"row_field[{index}]"), "D") for index in range(ROW_BITS)])
    rng = random.Random(options.seed)
    values = {leaf: rng.getrandbits(WIDTH) for leaf in leaves}

    def set_q(instance, bits):
        net = pin_net(instance, "QN")
        if net not in leaves:
            sys.exit(f"eco_nets: {instance}/QN is not a leaf of the cone")
        values[net] = ~bits & ONES

    # Vectors: a third with one bank in error at the logged bank, row within a bit of the
    # logged row, and in a quarter of them the bank field's top bit set, which eight banks
    # never log but equivalence compares; the rest random, errors in about a third of the
    # banks
    state = {name: [0] * WIDTH for name in ["valid", "more", "write", "reset", "request", "acknowledge"]}
    error = [[0] * WIDTH for _ in range(BANKS)]
    port = [[0] * WIDTH for _ in range(BANKS)]
    row = [[0] * WIDTH for _ in range(2)]
    row_field = [0] * WIDTH
    bank_field = [0] * WIDTH
    address = [0] * WIDTH
    uncorrectable = [[0] * WIDTH for _ in range(BANKS)]
    valid = [[0] * WIDTH for _ in range(BANKS)]
    for vector in range(WIDTH):
        for name in state:
            state[name][vector] = rng.random() < (0.9 if name in ("reset", "valid") else 0.5)
        for bank in range(BANKS):
            valid[bank][vector] = rng.random() < 0.6
            uncorrectable[bank][vector] = rng.random() < 0.5
            port[bank][vector] = rng.getrandbits(1)
        for lookup in range(2):
            row[lookup][vector] = rng.getrandbits(ROW_BITS)
        row_field[vector] = rng.getrandbits(ROW_BITS)
        bank_field[vector] = rng.getrandbits(4)
        address[vector] = rng.choice([0x27, 0x2C, rng.getrandbits(6)])
        if vector % 3 == 0:
            logged = rng.randrange(BANKS)
            for bank in range(BANKS):
                valid[bank][vector] = bank == logged or rng.random() < 0.05
                uncorrectable[bank][vector] = bank == logged or rng.random() < 0.5
            bank_field[vector] = logged | (8 if rng.random() < 0.25 else 0)
            row_field[vector] = row[port[logged][vector]][vector] ^ (rng.choice([0, 0, 1 << rng.randrange(ROW_BITS)]))
            state["valid"][vector] = 1

    def pack(bits):
        word = 0
        for vector, bit in enumerate(bits):
            if bit:
                word |= 1 << vector
        return word

    def pack_bit(words, index):
        return pack([(word >> index) & 1 for word in words])

    for bank in range(BANKS):
        set_q(BANK_REG.format(bank=bank, name="l5_valid"), pack(valid[bank]))
        set_q(BANK_REG.format(bank=bank, name="l5_uncorrectable"), pack(uncorrectable[bank]))
        set_q(BANK_REG.format(bank=bank, name="l5_port"), pack(port[bank]))
    for lookup in range(2):
        for index in range(ROW_BITS):
            set_q(ROW_REG.format(index=lookup * ROW_BITS + index), pack_bit(row[lookup], index))
    for index in range(ROW_BITS):
        set_q(LOG_REG.format(name=f"row_field[{index}]"), pack_bit(row_field, index))
    for index in range(4):
        set_q(LOG_REG.format(name=f"bank_field[{index}]"), pack_bit(bank_field, index))
    for index in range(6):
        set_q(ADDRESS_REG.format(index=index), pack_bit(address, index))
    set_q(LOG_REG.format(name="valid"), pack(state["valid"]))
    set_q(LOG_REG.format(name="more"), pack(state["more"]))
    set_q(WRITE_REG, pack(state["write"]))
    set_q(RESET_REG, pack(state["reset"]))
    set_q(REQUEST_REG, pack(state["request"]))
    set_q(ACKNOWLEDGE_REG, pack(state["acknowledge"]))
    netlist.simulate(order, values, WIDTH)

    # REFERENCES
    def q(instance):
        return ~values[pin_net(instance, "QN")] & ONES

    errors = [q(BANK_REG.format(bank=bank, name="l5_valid")) & q(BANK_REG.format(bank=bank, name="l5_uncorrectable"))
              for bank in range(BANKS)]
    ports = [q(BANK_REG.format(bank=bank, name="l5_port")) for bank in range(BANKS)]
    rows = [[q(ROW_REG.format(index=lookup * ROW_BITS + index)) for index in range(ROW_BITS)] for lookup in range(2)]
    seen, several, earlier = 0, 0, 0
    first_bank = [0] * 4
    first_row = [0] * ROW_BITS
    for bank in range(BANKS):
        lowest = errors[bank] & ~earlier
        for index in range(4):
            if (bank >> index) & 1:
                first_bank[index] |= lowest
        for index in range(ROW_BITS):
            first_row[index] |= lowest & ((rows[1][index] & ports[bank]) | (rows[0][index] & ~ports[bank]))
        several |= earlier & errors[bank]
        earlier |= errors[bank]
    seen = earlier
    single = seen & ~several & ONES
    address_bits = [q(ADDRESS_REG.format(index=index)) for index in range(6)]

    def decode(pattern, bits):
        word = ONES
        for index in bits:
            word &= address_bits[index] if (pattern >> index) & 1 else ~address_bits[index]
        return word & ONES

    access = q(RESET_REG) & q(REQUEST_REG) & ~q(ACKNOWLEDGE_REG) & ONES
    wanted = {
        "several_n": (~several & ONES, ONES),
        "access": (access, ONES),
        "address_low": (decode(0x27, [0, 1]), ONES),
        "address_high": (decode(0x27, [2, 3, 4, 5]), ONES),
    }
    for bank in range(BANKS):
        wanted[f"nerr_{bank}"] = (~errors[bank] & ONES, ONES)
    for index in range(3):
        wanted[f"first_bank_{index}"] = (first_bank[index], single)
    report = []
    for symbol, (reference, care) in wanted.items():
        found = sorted(net for net in order if not (values[net] ^ reference) & care)
        if not found:
            sys.exit(f"eco_nets: no net computes {symbol}")
        nets[symbol] = found[0]
        report.append(f"{symbol}: {found[0]} ({len(found)} found)")

    # RELEASE 2.0 NEXT STATES, AS THE RTL GIVES THEM
    # Checks the reading of the leaves before the change is simulated.
    log_valid, log_more = q(LOG_REG.format(name="valid")), q(LOG_REG.format(name="more"))
    clear = access & q(WRITE_REG) & decode(0x2C, range(6))
    take = seen & (clear | ~log_valid)
    reset = q(RESET_REG)
    released_more = reset & ((take & several) | (~take & ~clear & (seen | log_more)))
    if (values[nets["more_next"]] ^ released_more) & ONES:
        sys.exit("eco_nets: the released next state of more is not the one the RTL gives")
    bank_bits = [q(LOG_REG.format(name=f"bank_field[{index}]")) for index in range(4)]
    row_bits = [q(LOG_REG.format(name=f"row_field[{index}]")) for index in range(ROW_BITS)]
    differs = several | bank_bits[3]
    for index in range(3):
        differs |= first_bank[index] ^ bank_bits[index]
    for index in range(ROW_BITS):
        differs |= first_row[index] ^ row_bits[index]
    new_more = reset & ((take & several) | (~take & ~clear & ((seen & differs) | log_more))) & ONES
    read_bit = q(READ_REG.format(index=4))
    config_read = access & decode(0x27, range(6))
    if (values[nets["read_next_4"]] & config_read) or ((values[nets["read_next_4"]] ^ read_bit) & ~access & ONES):
        sys.exit("eco_nets: read data bit 4 is not loaded as the RTL gives it")
    new_read = (values[nets["read_next_4"]] | config_read) & ONES

    # THE CHANGE, SIMULATED
    cells = netlist.cells
    signal = {symbol: values[net] for symbol, net in nets.items()}
    signal["tiehi"], signal["tielo"] = ONES, 0
    for name, function, pins in gates:
        master = cells[SPARE_MASTERS[function]]
        output = [pin for pin, (direction, _) in master["pins"].items() if direction == "output"][0]
        scope = {"ONES": ONES}
        for pin, symbol in pins.items():
            if pin == output:
                continue
            if symbol not in signal:
                sys.exit(f"eco_nets: gate {name} reads {symbol} before it is driven")
            scope[pin] = signal[symbol]
        signal[pins[output]] = eval(python_function(master["pins"][output][1]), {}, scope) & ONES
    for pin, symbol in loads:
        reference = {MORE_PIN: new_more, READ_PIN: new_read}.get(pin)
        if reference is None:
            sys.exit(f"eco_nets: no reference for the load {pin}")
        wrong = bin((signal[symbol] ^ reference) & ONES).count("1")
        report.append(f"{pin} <- {symbol}: {WIDTH - wrong} of {WIDTH} vectors agree")
        if wrong:
            sys.exit("eco_nets: " + report[-1])

    repeats = bin(single & log_valid & ~clear & ~log_more & ~differs & reset & ONES).count("1")
    report.append(f"{repeats} vectors repeat the logged row with more 0, so the change keeps more 0")
    with open(options.out, "w") as out:
        out.write("# Generated by scripts/eco_nets.py from the release 2.0 netlist; do not edit\n")
        for symbol in sorted(nets):
            out.write(f"dict set eco_nets {symbol} {{{nets[symbol]}}}\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
