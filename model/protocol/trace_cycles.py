#!/usr/bin/env python3
import re
import sys


def blocks(lines):
    title = None
    body = []
    for line in lines:
        line = line.rstrip("\n")
        if line.startswith("Startstate") or re.match(r'^Rule ".*" fired\.$', line) \
                or re.match(r'^Rule ".*", .* fired\.$', line):
            if title is not None:
                yield title, body
            title, body = line, []
        elif line.startswith("----------"):
            continue
        elif title is not None and ":" in line and not line.startswith("\t"):
            body.append(line)
    if title is not None:
        yield title, body


def short(name):
    return re.sub(r"(unit|slot|entry|way)_t_", r"\1", name)


def summary(state):
    parts = [f"sram={state.get('sram', '?')}", f"upd={state.get('update_stage', '?')}"]
    if state.get("pending.operation", "Undefined") != "Undefined":
        parts.append(f"{state['pending.operation']}(way{short(state.get('pending.way', '?'))[-1]})")
    for r in range(4):
        phase = state.get(f"lookup[{r}].phase")
        if phase is None:
            break
        if phase == "PIPE":
            text = f"L{r}@{state.get(f'lookup[{r}].stage')}"
            if state.get(f"lookup[{r}].replay") == "true":
                text += "R"
        else:
            text = f"L{r}:{phase}"
            if state.get(f"lookup[{r}].woken") == "true":
                text += "(woken)"
        parts.append(text)
    opened = [short(k.split("[")[1].split("]")[0]) for k, v in state.items()
              if re.match(r"landing\[.*\]\.open", k) and v == "true"]
    parts.append("open=" + (",".join(sorted(opened)) or "-"))
    ways = []
    for k, v in sorted(state.items()):
        m = re.match(r"index\[(.*)\]\.valid", k)
        if m and v == "true":
            way = m.group(1)
            ways.append(f"{short(way)}={short(state[f'index[{way}].unit'])}/{short(state[f'index[{way}].slot'])}")
    parts.append("index=" + (",".join(ways) or "-"))
    if state.get("release_valid") == "true":
        parts.append("rel=" + short(state["release_slot"]))
    return " ".join(parts)


def main():
    text = open(sys.argv[1]).read().splitlines()
    start = next((i for i, l in enumerate(text) if "error trace" in l or "violated" in l), None)
    if start is None:
        sys.exit("no counterexample in " + sys.argv[1])
    state = {}
    cycle = 0
    events = []
    for title, body in blocks(text[start:]):
        for line in body:
            key, _, value = line.partition(":")
            state[key] = value
        if title.startswith("Rule \"clock\""):
            cycle += 1
            note = ("; ".join(events) + " | ") if events else ""
            print(f"{cycle:3d} {note}{summary(state)}")
            events = []
        elif title.startswith("Rule"):
            events.append(short(title[len("Rule "):-len(" fired.")]))
    for line in text[start:]:
        if line.startswith("\tAssertion failed") or "violated" in line:
            print(line.strip())


if __name__ == "__main__":
    main()
