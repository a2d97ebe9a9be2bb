# Patch of a netlist edit
import pathlib

CONTEXT = 3


def write_patch(old_text, new_text, source, path, written_by):
    """Write the one place where two netlists differ as a unified diff."""
    old = old_text.splitlines(keepends=True)
    new = new_text.splitlines(keepends=True)

    # Find the changed lines between the common head and tail
    first = 0
    while first < min(len(old), len(new)) and old[first] == new[first]:
        first += 1
    if first == len(old) == len(new):
        raise SystemExit(f"netlist_patch: no edit to write to {path}")
    old_end, new_end = len(old), len(new)
    while old_end > first and new_end > first and old[old_end - 1] == new[new_end - 1]:
        old_end -= 1
        new_end -= 1

    # Write the hunk with its context
    start = max(0, first - CONTEXT)
    tail = min(len(old), old_end + CONTEXT) - old_end
    body = [" " + line for line in old[start:first]]
    body += ["-" + line for line in old[first:old_end]]
    body += ["+" + line for line in new[first:new_end]]
    body += [" " + line for line in old[old_end:old_end + tail]]
    body = [line if line.endswith("\n") else line + "\n\\ No newline at end of file\n" for line in body]
    old_count = first - start + old_end - first + tail
    new_count = first - start + new_end - first + tail
    lines = [f"# Written by {written_by}\n",
             f"--- {source}\n", f"+++ {source}\n",
             f"@@ -{start + 1},{old_count} +{start + 1},{new_count} @@\n"] + body
    pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(path).write_text("".join(lines))
