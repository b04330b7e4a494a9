"""Hand-off note from its template, with the source databases and the read-back results."""

import datetime
import os
import subprocess
import sys

template, note, source, bank_views, *checks = sys.argv[1:]

commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
if commit.returncode == 0:
    revision = f"commit {commit.stdout.strip()}"
else:
    revision = "a checkout without git history"

lines = []
for check in checks:
    with open(check) as handle:
        result = handle.read().strip()
    if not result.startswith("PASS"):
        sys.exit(f"handoff note: {check} holds no passed read-back")
    lines.append("   " + result)

stamp = datetime.datetime.fromtimestamp(os.path.getmtime(source), datetime.timezone.utc)
with open(template) as handle:
    text = handle.read()
text = text.format(source=source, source_date=stamp.strftime("%Y-%m-%d %H:%M UTC"), bank_views=bank_views,
                   commit=revision, checks="\n".join(lines))
with open(note, "w") as handle:
    handle.write(text)
print(f"handoff note: {note}")
