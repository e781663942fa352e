"""Spare cells that a metal-only ECO has used, from the list that the ECO stage writes.

Run with OpenROAD's interpreter: openroad -python -exit scripts/spare_use.py --odb DATABASE --used LIST --out FILE
"""

import argparse
import os
import re
import sys

GROUP = re.compile(r"^spare_x\d+y\d+_")
ROLES = ("logic", "register", "diode", "tie")
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
DIODE = "sg13g2_antennanp"


class UsedError(Exception):
    pass


def role_of_master(master):
    name = master.getName()
    if master.findMTerm("SCD") and master.findMTerm("SCE"):
        return "register"
    if name == DIODE:
        return "diode"
    if name in TIES:
        return "tie"
    return "logic"


def read_used(path, block):
    """Role and chain (None off the chains) of every used spare, by instance name."""
    if not os.path.isfile(path):
        raise UsedError(f"no list of used spares {path}")
    used = {}
    listed = set()
    errors = []
    # INSTANCE ROLE [chain=N], with # before a comment
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if len(fields) not in (2, 3):
                errors.append(f"{where}: {len(fields)} fields in '{line.strip()}'")
                continue
            name, role = fields[:2]
            chain = None
            if name in listed:
                errors.append(f"{where}: {name} is listed a second time")
                continue
            listed.add(name)
            if role not in ROLES:
                errors.append(f"{where}: unknown role {role} of {name}")
                continue
            if len(fields) == 3:
                match = re.fullmatch(r"chain=(\d+)", fields[2])
                if not match or role != "register":
                    errors.append(f"{where}: '{fields[2]}' after {role} {name}")
                    continue
                chain = int(match.group(1))
                if block.findBTerm(f"scan_in[{chain}]") is None:
                    errors.append(f"{where}: {name} is put on chain {chain}, which has no scan_in port")
                    continue
            if not GROUP.match(name):
                errors.append(f"{where}: {name} is not a spare cell")
                continue
            inst = block.findInst(name)
            if inst is None:
                errors.append(f"{where}: {name} is not in the database")
                continue
            if role_of_master(inst.getMaster()) != role:
                errors.append(f"{where}: {name} is a {inst.getMaster().getName()}, which cannot take the role {role}")
                continue
            used[name] = (role, chain)
    if errors:
        raise UsedError("\n".join(errors))
    if not used:
        raise UsedError(f"{path} lists no used spare")
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--out", required=True, help="the checked list, one INSTANCE ROLE CHAIN line a spare")
    args = parser.parse_args()

    import odb

    if not os.path.isfile(args.odb):
        print(f"FAIL: no database {args.odb}")
        return 1
    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        print(f"FAIL: {args.odb} holds no design")
        return 1
    try:
        used = read_used(args.used, db.getChip().getBlock())
    except UsedError as error:
        for message in str(error).splitlines():
            print(f"FAIL: {message}")
        return 1
    with open(args.out, "w") as out:
        for name, (role, chain) in sorted(used.items()):
            out.write(f"{name} {role} {'-' if chain is None else chain}\n")
    print(f"{len(used)} used spares in {args.used}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
