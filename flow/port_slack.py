"""Worst setup slack at SS of each interface, and the largest external delay that the layout accepts."""
import argparse
import json
import re
import sys

INTERFACES = [
    ("enqueue inputs", r"(enq_valid|enq_addr|enq_data|enq_mask|enq_ckpt|enq_runahead)"),
    ("enq_ready", r"enq_ready"),
    ("search inputs", r"ld_\w+"),
    ("forward outputs", r"fwd_\w+"),
    ("drn_ready", r"drn_ready"),
    ("drain outputs", r"drn_(valid|line|data|mask)"),
    ("commit and recovery inputs", r"(cmt_valid|cmt_ckpt|rcv_\w+)"),
    ("cmt_drained", r"cmt_drained"),
    ("register port inputs", r"apb_(sel|enable|write|addr|wdata)"),
    ("register port outputs", r"apb_(rdata|ready|slverr)"),
]


def signoff_slacks(path):
    """Budgets and port slacks from the sign-off's timing table of one mode and corner.
    The table keeps the worst path of each end, so an input's slack is seen
    where that path starts at the port."""
    budgets = {}
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-max" in fields:
            budgets[fields[-1].split("ports:")[-1]] = float(fields[2]) * 1000.0
        elif fields[0] == "slack" and fields[1] == "max":
            slack = float(fields[4]) * 1000.0
            if fields[2] == "output setup":
                port = fields[5]
            elif fields[2] == "setup" and "/" not in fields[6]:
                port = fields[6]
            else:
                continue
            slacks[port] = min(slacks.get(port, slack), slack)
    if not budgets or not slacks:
        sys.exit(f"port_slack.py: no budgets or no port slacks in {path}")
    return budgets, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off's timing/func/SS/sta.tsv")
    parser.add_argument("--views", required=True, help="the views' slack of each port, committed constraints, slow corner alone")
    arguments = parser.parse_args()

    budgets, slacks = signoff_slacks(arguments.signoff)
    views = json.load(open(arguments.views))["ports"]
    print(f"{'interface':28s} {'budget':>8s} {'sign-off':>9s} {'views':>8s} {'accepted':>9s}")
    for name, pattern in INTERFACES:
        ports = [port for port in budgets if re.fullmatch(pattern + r"(\[\d+\])?", port)]
        if not ports:
            sys.exit(f"port_slack.py: no port of {name}")
        budget = max(budgets[port] for port in ports)
        seen = [slacks[port] for port in ports if port in slacks]
        timed = [views[port][0] for port in ports if views.get(port) and views[port][0] is not None]
        if not seen or not timed:
            sys.exit(f"port_slack.py: {name} has no timed port")
        worst = min(min(seen), min(timed))
        print(f"{name:28s} {budget:8.0f} {min(seen):9.1f} {min(timed):8.1f} {budget + worst:9.1f}")


if __name__ == "__main__":
    main()
