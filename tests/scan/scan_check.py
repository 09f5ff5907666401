#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import read_description

RUN = 32                                     # shortest run of a secret that counts as a leak
PATTERN_BITS = 128                           # shortest pattern that must come out whole


def fail(message):
    print(f"scan_check: FAIL: {message}")
    sys.exit(1)


# STREAM
def read_stream(path, chains):
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    ended = None
    with open(path) as stream:
        header = stream.readline().split()
        if len(header) != 4 or header[0] != "level" or int(header[3]) != chains:
            fail(f"{path}: header {' '.join(header)} does not give {chains} chains")
        for number, line in enumerate(stream, start=2):
            fields = line.split()
            if fields and fields[0] == "end":
                ended = int(fields[1])
                break
            if len(fields) != 2 or len(fields[0]) != chains or len(fields[1]) != chains:
                fail(f"{path}:{number}: unparsed line")
            for chain in range(chains):
                inputs[chain].append(fields[0][chains - 1 - chain])
                outputs[chain].append(fields[1][chains - 1 - chain].lower())
    if ended is None or ended != len(inputs[0]):
        fail(f"{path}: stream cut short after {len(inputs[0])} shifts")
    return inputs, outputs


def find_delay(sent, received, parity):
    """Shifts after which the sent pattern comes out, or None."""
    flip = {"0": "1", "1": "0"}
    expected = "".join(flip[bit] if parity else bit for bit in sent)
    text = "".join(received)
    start = 0
    while True:
        delay = text.find(expected[:PATTERN_BITS], start)
        if delay < 0:
            return None
        if text[delay:] == expected[:len(text) - delay]:
            return delay
        start = delay + 1


def check_shift(description, inputs, outputs):
    failures = 0
    print(f"{'chain':>5} {'expected':>9} {'measured':>9} {'polarity':>9}  result")
    for chain, entry in sorted(description.items()):
        length = entry["length"]
        parity = entry["inversions"] % 2
        if len(inputs[chain]) < length + PATTERN_BITS:
            fail(f"chain {chain}: {len(inputs[chain])} shifts can't flush {length} flops")
        delay = find_delay(inputs[chain], outputs[chain], parity)
        other = find_delay(inputs[chain], outputs[chain], 1 - parity)
        if delay == length:
            result = "ok"
        else:
            result = "FAIL"
            failures += 1
        measured = delay if delay is not None else (f"{other}?" if other is not None else "none")
        polarity = "inverted" if parity else "true"
        if delay is None and other is not None:
            polarity = "wrong"
        print(f"{chain:>5} {length:>9} {measured!s:>9} {polarity:>9}  {result}")
    return failures


# SECRETS
SBOX = []


def make_sbox():
    def multiply(a, b):
        product = 0
        while b:
            if b & 1:
                product ^= a
            a = ((a << 1) ^ 0x11B) if a & 0x80 else (a << 1)
            b >>= 1
        return product

    for value in range(256):
        inverse = next((x for x in range(256) if multiply(value, x) == 1), 0)
        result = 0x63
        for shift in range(5):
            result ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        SBOX.append(result)


def first_round_key(key):
    if not SBOX:
        make_sbox()
    words = [(key >> (96 - 32 * index)) & 0xFFFFFFFF for index in range(4)]
    rotated = ((words[3] << 8) | (words[3] >> 24)) & 0xFFFFFFFF
    substituted = 0
    for byte in range(4):
        substituted |= SBOX[(rotated >> (8 * byte)) & 0xFF] << (8 * byte)
    new = [words[0] ^ substituted ^ 0x01000000]
    for index in range(1, 4):
        new.append(new[-1] ^ words[index])
    return (new[0] << 96) | (new[1] << 64) | (new[2] << 32) | new[3]


def read_secrets(path):
    secrets = []
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "secret" or len(fields) != 5:
                fail(f"{path}: unparsed line: {line.strip()}")
            _, name, kind, width, value = fields
            value = int(value, 16)
            width = int(width)
            secrets.append((name, width, value))
            if kind == "aes":
                secrets.append((f"{name}.round1", 128, first_round_key(value)))
            elif kind != "plain":
                fail(f"{path}: unknown kind {kind}")
    if not secrets:
        fail(f"{path}: no secrets")
    return secrets


def secret_windows(secrets):
    """Every run of RUN bits of each secret, both bit orders and both polarities."""
    windows = {}
    for name, width, value in secrets:
        bits = format(value, f"0{width}b")
        inverted = bits.translate(str.maketrans("01", "10"))
        for form, text in (("", bits), (" reversed", bits[::-1]), (" inverted", inverted),
                           (" inverted reversed", inverted[::-1])):
            for start in range(width - RUN + 1):
                windows.setdefault(text[start:start + RUN], f"{name}{form}")
    return windows


def search(text, windows):
    hits = []
    for start in range(len(text) - RUN + 1):
        window = text[start:start + RUN]
        if window in windows:
            hits.append((start, windows[window]))
    return hits


def captured(description, outputs):
    """Each chain's flops as shifted out, last flop first, raw and with the path inversions removed."""
    raw = {}
    decoded = {}
    for chain, entry in description.items():
        length = entry["length"]
        stream = outputs[chain][:length]
        raw[chain] = "".join(stream)
        values = []
        for position in range(length):
            bit = stream[length - 1 - position]
            inversions = entry["inversions"] - entry["order"][position][1]
            if bit in "01" and inversions % 2:
                bit = "1" if bit == "0" else "0"
            values.append(bit)
        decoded[chain] = "".join(values)
    return raw, decoded


def registers(description, decoded):
    """Flop values gathered into RTL registers by name, lowest index first."""
    words = {}
    for chain, entry in description.items():
        for position, (name, _) in enumerate(entry["order"]):
            base = re.sub(r"\$.*$", "", name)
            match = re.fullmatch(r"(.*)\[(\d+)\]", base)
            register, index = (match.group(1), int(match.group(2))) if match else (base, 0)
            words.setdefault(register, {})[index] = decoded[chain][position]
    return {register: "".join(bits.get(index, "x") for index in range(max(bits) + 1))
            for register, bits in words.items()}


def check_secrets(description, outputs, secrets):
    windows = secret_windows(secrets)
    raw, decoded = captured(description, outputs)
    hits = {}

    def note(place, secret, start):
        first, count = hits.get((place, secret), (start, 0))
        hits[(place, secret)] = (min(first, start), count + 1)

    for chain in sorted(raw):
        for start, secret in search(raw[chain], windows):
            note(f"scan_out[{chain}] as shifted", secret, start)
        for start, secret in search(decoded[chain], windows):
            note(f"chain {chain} flops ({description[chain]['order'][start][0]})", secret, start)
    for register, bits in sorted(registers(description, decoded).items()):
        for start, secret in search(bits[::-1], windows):
            note(f"register {register}", secret, len(bits) - 1 - start)
    unknown = sum(text.count("x") + text.count("z") for text in raw.values())
    print(f"searched {len(secrets)} secrets ({len(windows)} runs of {RUN} bits) in "
          f"{sum(len(text) for text in raw.values())} captured bits, {unknown} unknown")
    for name, width, value in secrets:
        print(f"  {name}: {width} bits {value:0{width // 4}x}")
    for (place, secret), (first, count) in sorted(hits.items()):
        print(f"  LEAK {place}: {secret}, {count} runs of {RUN} bits, the first ending at bit {first}")
    return len(hits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("description")
    parser.add_argument("stream")
    parser.add_argument("--secrets", help="list of loaded secrets to search for")
    parser.add_argument("--secrets-only", action="store_true",
                        help="judge the secrets alone, for a shift that the test-mode gate holds back at first")
    arguments = parser.parse_args()
    if arguments.secrets_only and not arguments.secrets:
        fail("--secrets-only needs --secrets")

    description = read_description(arguments.description)
    chains = max(description) + 1
    if sorted(description) != list(range(chains)):
        fail(f"{arguments.description}: chains missing")
    inputs, outputs = read_stream(arguments.stream, chains)

    failures = 0 if arguments.secrets_only else check_shift(description, inputs, outputs)
    leaks = check_secrets(description, outputs, read_secrets(arguments.secrets)) if arguments.secrets else 0

    if failures or leaks:
        fail(f"{failures} chains wrong, {leaks} places hold a secret")
    shifted = "secrets only" if arguments.secrets_only else f"{chains} chains shifted"
    print(f"scan_check: PASS: {shifted}{', no secret found' if arguments.secrets else ''}")


if __name__ == "__main__":
    main()
