#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: flat_join_pins.py TOP.v OUT.v")
    text = open(sys.argv[1]).read()
    start = text.find("\\g_cluster[0].u_cluster ")
    if start < 0:
        sys.exit(f"{sys.argv[1]}: no g_cluster[0].u_cluster")
    end = text.index(");", start)
    body = text[start:end]
    valid = re.search(r"\.iss_valid\(([^)]+)\)", body)
    ready = re.search(r"\.res_ready\(([^)]+)\)", body)
    if not valid or not ready:
        sys.exit(f"{sys.argv[1]}: g_cluster[0].u_cluster has no iss_valid or res_ready")
    body = body[:ready.start()] + f".res_ready({valid.group(1)})" + body[ready.end():]
    open(sys.argv[2], "w").write(text[:start] + body + text[end:])
    print(f"res_ready of g_cluster[0].u_cluster moved from {ready.group(1)} to {valid.group(1)}")


if __name__ == "__main__":
    main()
