#!/usr/bin/env python3
# ============================================================================
#  check.py   Scan shift patterns, chain breaks and response check
# ============================================================================

import argparse
import json
import random
import re
import sys

MARGIN = 20


def load_chains(path):
    with open(path) as handle:
        return json.load(handle)


def shift_cycles(chains):
    return max(len(chain["flops"]) for chain in chains["chains"]) + MARGIN


def chain_pattern(index, cycles, seed):
    generator = random.Random(seed * 1000 + index)
    return [generator.getrandbits(1) for _ in range(cycles + 1)]


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line and not line.startswith("@"):
                words.append(int(line, 16))
    return words


# ----------------------------------------------------------------------------
#  Stimulus
# ----------------------------------------------------------------------------
def stimulus(args):
    chains = load_chains(args.chains)
    count = len(chains["chains"])
    cycles = shift_cycles(chains)
    patterns = [chain_pattern(index, cycles, args.seed) for index in range(count)]
    if len({tuple(pattern) for pattern in patterns}) != count:
        sys.exit("check: chain patterns are not distinct")
    with open(args.output, "w") as handle:
        for cycle in range(cycles + 1):
            word = sum(patterns[index][cycle] << index for index in range(count))
            handle.write(f"{word:0{(count + 3) // 4}x}\n")
    print(cycles)


# ----------------------------------------------------------------------------
#  Chain breaks
# ----------------------------------------------------------------------------
# The odb names escape brackets, the netlist escapes whole identifiers.
def netlist_name(name):
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_]\w*", plain) else "\\" + plain + " "


def scan_input_span(text, name):
    header = re.search(r"^\s*\w+\s+" + re.escape(netlist_name(name)) + r"\s*\(", text, re.M)
    if header is None:
        sys.exit(f"check: instance {name} not found in the netlist")
    end = text.index(");", header.end())
    pin = re.compile(r"\.SI\(((?:\\\S+ )|[^()]*?)\)").search(text, header.end(), end)
    if pin is None:
        sys.exit(f"check: instance {name} has no SI connection")
    return pin.start(1), pin.end(1)


def break_chains(args):
    chains = load_chains(args.chains)["chains"]
    with open(args.netlist) as handle:
        text = netlist = handle.read()
    edits = []
    for index in args.swap:
        flops = chains[index]["flops"]
        first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
        first_span, second_span = scan_input_span(text, first), scan_input_span(text, second)
        edits.append((first_span, text[slice(*second_span)]))
        edits.append((second_span, text[slice(*first_span)]))
        print(f"chain {index}: SI of {first} and {second} swapped")
    for index in args.tie_low:
        flop = chains[index]["flops"][len(chains[index]["flops"]) // 2]
        edits.append((scan_input_span(text, flop), "1'b0"))
        print(f"chain {index}: SI of {flop} tied low")
    for (start, end), replacement in sorted(edits, reverse=True):
        netlist = netlist[:start] + replacement + netlist[end:]
    with open(args.output, "w") as handle:
        handle.write(netlist)


# ----------------------------------------------------------------------------
#  Response check
# ----------------------------------------------------------------------------
def measured_delay(sent, received, cycles):
    """Shortest delay and polarity that explain at least MARGIN output bits."""
    for delay in range(cycles - MARGIN + 2):
        for polarity in (0, 1):
            if all(received[cycle] == sent[cycle - delay] ^ polarity
                   for cycle in range(delay, cycles + 1)):
                return delay, polarity
    return None


def check(args):
    chains = load_chains(args.chains)
    cycles = shift_cycles(chains)
    response = read_words(args.response)
    if len(response) != cycles + 1:
        print(f"FAIL: response has {len(response)} samples, {cycles + 1} expected")
        print(f"scan_shift: 0 passed, {len(chains['chains'])} failed")
        return 1

    passed = failed = 0
    print(f"{'':4s}  {'chain':>5s}  {'domain':6s}  {'flops':>5s}  {'report':>6s}  "
          f"{'inverting':9s}  {'bits':>4s}  {'errors':>6s}  {'measured':8s}")
    for chain in chains["chains"]:
        index = chain["index"]
        length = len(chain["flops"])
        sent = chain_pattern(index, cycles, args.seed)
        received = [(word >> index) & 1 for word in response]
        problems = []
        if chain["error"]:
            problems.append(f"trace: {chain['error']}")
        if "reported" in chain and chain["reported"] != length:
            problems.append(f"stitch report gives {chain['reported']} flops")

        compared = range(length, cycles + 1)
        errors = sum(received[cycle] != sent[cycle - length] ^ chain["inversions"]
                     for cycle in compared)
        if chain["error"] or errors:
            problems.append(f"{errors} of {len(compared)} output bits wrong")
        found = measured_delay(sent, received, cycles)
        measured = "none" if found is None else f"{found[0]}{'i' if found[1] else ''}"

        verdict = "FAIL" if problems else "pass"
        print(f"{verdict:4s}  {index:5d}  {chain['domain']:6s}  {length:5d}  "
              f"{chain.get('reported', '-'):>6}  {'yes' if chain['inversions'] else 'no':9s}  "
              f"{len(compared):4d}  {errors:6d}  {measured:8s}  {'; '.join(problems)}".rstrip())
        if problems:
            failed += 1
        else:
            passed += 1

    # Every scan flop must sit on exactly one chain
    on_chains = [name for chain in chains["chains"] for name in chain["flops"]]
    if len(set(on_chains)) != len(on_chains) or len(on_chains) != chains["scan_flops"]:
        print(f"FAIL  {len(set(on_chains))} of {chains['scan_flops']} scan flops on the chains, "
              f"{len(on_chains) - len(set(on_chains))} on more than one")
        failed += 1
    else:
        print(f"all {chains['scan_flops']} scan flops are on exactly one chain")

    print(f"scan_shift: {passed} passed, {failed} failed")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
#  Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift patterns and check")
    parser.add_argument("--seed", type=int, default=1)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("stimulus")
    step.add_argument("chains")
    step.add_argument("output")

    step = steps.add_parser("break")
    step.add_argument("chains")
    step.add_argument("netlist")
    step.add_argument("output")
    step.add_argument("--swap", type=int, action="append", default=[])
    step.add_argument("--tie-low", type=int, action="append", default=[])

    step = steps.add_parser("check")
    step.add_argument("chains")
    step.add_argument("response")

    args = parser.parse_args()
    if args.step == "stimulus":
        stimulus(args)
    elif args.step == "break":
        break_chains(args)
    else:
        sys.exit(check(args))


if __name__ == "__main__":
    main()
