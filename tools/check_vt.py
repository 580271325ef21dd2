import argparse
import collections
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="a database (.odb, under openroad -python) or a gate-level netlist (.v)")
parser.add_argument("--top", default="cancan_cre")
parser.add_argument("--macros", default="design.json", help="design.json, whose macros are not standard cells")
parser.add_argument("--slvt-limit", type=float, default=25.0, help="percent of standard cells")
args = parser.parse_args()

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(L|R|SL|SRAM)$")
STANDARD = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter",
            "localparam", "defparam", "timescale", "endmodule"}

with open(args.macros) as handle:
    macro_names = set(json.load(handle).get("macros") or [])

failures = []


def fail(what):
    failures.append(what)
    print(f"FAIL  {what}")


# INSTANCE COUNTS BY MASTER
if not os.path.isfile(args.design):
    sys.exit(f"FAIL  {args.design} does not exist")
masters = collections.Counter()
if args.design.endswith(".odb"):
    try:
        import odb
    except ImportError:
        sys.exit("FAIL  a database is read only under openroad -python")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.design) is None:
        sys.exit(f"FAIL  cannot read {args.design}")
    for inst in db.getChip().getBlock().getInsts():
        masters[inst.getMaster().getName()] += 1
else:
    try:
        text = open(args.design).read()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {args.design}: {error}")

    # Statements are split at semicolons after comments and attributes are removed.
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    modules = {}
    current = None
    unparsed = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("`"):
            continue
        header = re.match(r"module\s+(\\\S+|\w+)", statement)
        if header:
            current = collections.Counter()
            modules[header.group(1).lstrip("\\")] = current
            continue
        if statement == "endmodule":
            current = None
            continue
        first = re.match(r"(\\\S+|\w+)", statement)
        if current is None or (first and first.group(1) in KEYWORDS):
            continue
        instance = re.match(r"(\\\S+|\w+)\s*(#\s*\(.*?\)\s*)?(\\\S+|\w+)(\s*\[[^\]]*\])?\s*\(", statement, flags=re.S)
        if instance:
            current[instance.group(1).lstrip("\\")] += 1
        else:
            unparsed.append(statement.splitlines()[0][:80])
    for line in unparsed[:10]:
        fail(f"unparsed statement: {line}")
    if args.top not in modules:
        sys.exit(f"FAIL  module {args.top} not found in {args.design}")

    def expand(name, copies):
        for master, count in modules[name].items():
            if master in modules:
                expand(master, copies * count)
            else:
                masters[master] += copies * count

    expand(args.top, 1)

# CLASSES
flavour_count = collections.Counter()
physical_count = collections.Counter()
macro_count = collections.Counter()
for master, count in masters.items():
    physical = PHYSICAL.match(master)
    standard = STANDARD.match(master)
    if physical:
        physical_count[(physical.group(1), FLAVOURS[physical.group(2)])] += count
    elif standard:
        flavour_count[FLAVOURS[standard.group(1)]] += count
    elif master in macro_names:
        macro_count[master] += count
    else:
        fail(f"{count} instances of {master}, which is neither an ASAP7 cell nor a macro of the design")

# REPORT
total = sum(flavour_count.values())
print(f"{args.design}")
print(f"standard cells {total}, without fill, tap and decap")
for flavour in ["LVT", "RVT", "SLVT", "SRAM"]:
    share = 100.0 * flavour_count[flavour] / total if total else 0.0
    print(f"  {flavour:5} {flavour_count[flavour]:8d}  {share:6.2f}%")
print(f"fill, tap and decap {sum(physical_count.values())}, counted apart because they carry no logic")
for (kind, flavour), count in sorted(physical_count.items()):
    print(f"  {kind:8} {flavour:5} {count:8d}")
print(f"macros {sum(macro_count.values())}")
for master, count in sorted(macro_count.items()):
    print(f"  {master} {count}")

slvt = 100.0 * flavour_count["SLVT"] / total if total else 0.0
if total == 0:
    fail("no standard cell found")
elif slvt > args.slvt_limit:
    fail(f"SLVT {slvt:.2f}% of standard cells, limit {args.slvt_limit:g}%")
else:
    print(f"pass  SLVT {slvt:.2f}% of standard cells, limit {args.slvt_limit:g}%")
sys.exit(1 if failures else 0)
