import argparse
import re
import sys


def instance_span(text, name):
    escaped = "\\" + name + " " if not re.fullmatch(r"\w+", name) else name
    start = text.find(" " + escaped)
    if start < 0:
        raise SystemExit(f"FAIL  no instance {name}")
    end = text.find(");", start)
    return start, end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if match is None:
        raise SystemExit(f"FAIL  instance {name} has no pin {pin}")
    return start + match.start(1), start + match.end(1), match.group(1)


def main():
    # each line of the edit file, INSTANCE PIN = INSTANCE PIN, moves the first pin to the net of
    # the second
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--edit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()
    for number, line in enumerate(open(args.edit), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5 or words[2] != "=":
            raise SystemExit(f"FAIL  {args.edit} line {number} is not INSTANCE PIN = INSTANCE PIN")
        net = pin_net(text, words[3], words[4])[2]
        start, end, old = pin_net(text, words[0], words[1])
        text = text[:start] + net + text[end:]
        print(f"{words[0]}/{words[1]} moved from {old} to {net}")
    open(args.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
