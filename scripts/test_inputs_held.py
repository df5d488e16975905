# ============================================================================
# test_inputs_held.py : test ports held constant in every sign-off mode
# ============================================================================
import argparse
import fnmatch
import sys
import tomllib

CONSTANTS = {"0": "0", "zero": "0", "1": "1", "one": "1"}


def fail(text):
    print(f"test_inputs: FAIL: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Tcl words
# ----------------------------------------------------------------------------
def commands(text):
    """Commands of a constraint file as (line, words), comments left out."""
    lines = []
    for number, line in enumerate(text.split("\n"), 1):
        if lines and lines[-1][1].endswith("\\"):
            lines[-1][1] = lines[-1][1][:-1] + " " + line
        else:
            lines.append([number, line])

    found = []
    for number, line in lines:
        words = []
        word = ""
        depth = 0
        for char in line:
            if depth == 0 and char == "#" and not word and not words:
                break
            if depth == 0 and char == ";":
                if word:
                    words.append(word)
                if words:
                    found.append((number, words))
                words, word = [], ""
                continue
            if depth == 0 and char.isspace():
                if word:
                    words.append(word)
                word = ""
                continue
            if char in "[{":
                depth += 1
            elif char in "]}":
                depth -= 1
            word += char
        if word:
            words.append(word)
        if words:
            found.append((number, words))
    return found


def port_patterns(word):
    """Port names or patterns of an object word: a list, [] for pins or nets, None if unreadable."""
    if "$" in word:
        return None
    if word.startswith("[") and word.endswith("]"):
        inner = word[1:-1].replace("{", " ").replace("}", " ").split()
        if not inner or any(char in part for part in inner for char in "[]"):
            return None
        if inner[0] in ("get_pins", "get_nets", "get_cells", "get_clocks"):
            return []
        if inner[0] != "get_ports":
            return None
        return [part for part in inner[1:] if not part.startswith("-")]
    if any(char in word for char in "[]"):
        return None
    return word.strip("{}").split()


# ----------------------------------------------------------------------------
# case analysis of one mode
# ----------------------------------------------------------------------------
def held(paths, ports):
    """Last case analysis of each port over the mode's files, in order."""
    values = {port: None for port in ports}
    for path in paths:
        try:
            text = open(path).read()
        except OSError:
            fail(f"missing constraint file {path}")
        for number, words in commands(text):
            if words[0] not in ("set_case_analysis", "remove_case_analysis"):
                continue
            arguments = [word for word in words[1:] if not word.startswith("-")]
            setting = words[0] == "set_case_analysis"
            if len(arguments) != (2 if setting else 1):
                fail(f"unreadable {words[0]} at {path}:{number}")
            patterns = port_patterns(arguments[-1])
            if patterns is None:
                fail(f"unreadable object of {words[0]} at {path}:{number}")
            for port in ports:
                if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                    value = CONSTANTS.get(arguments[0]) if setting else None
                    values[port] = (value, f"{path}:{number}") if value else None
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", default="test_mode scan_en")
    parser.add_argument("config", help="sign-off configuration with [[mode]] tables")
    args = parser.parse_args()
    ports = args.ports.split()

    try:
        with open(args.config, "rb") as config:
            modes = tomllib.load(config).get("mode", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"unreadable configuration {args.config}: {error}")
    if not modes:
        fail(f"no [[mode]] in {args.config}")

    free = []
    print(f"{'mode':<8} {'port':<12} {'value':<6} where")
    for mode in modes:
        name = mode.get("name", "?")
        paths = mode.get("sdc", [])
        if isinstance(paths, str):
            paths = [paths]
        if not paths:
            fail(f"mode {name} of {args.config} names no constraint file")
        for port, value in held(paths, ports).items():
            print(f"{name:<8} {port:<12} {value[0] if value else 'free':<6} {value[1] if value else ' '.join(paths)}")
            if not value:
                free.append(f"{port} in {name}")

    if free:
        total = len(ports) * len(modes)
        fail(f"{', '.join(free)} not held constant by case analysis ({total - len(free)} of {total} held)")
    print(f"test_inputs: PASS: {' and '.join(ports)} held constant by case analysis in the "
          f"{len(modes)} modes of {args.config}")


if __name__ == "__main__":
    main()
