import re
import sys

text = open(sys.argv[1]).read()
start = re.search(r"^\s*module\s+\w+\s*\(", text, re.M)
end = text.index(");", start.end())
ports = [name.strip() for name in text[start.end():end].split(",")]
if "scan_out" not in ports:
    sys.exit(f"{sys.argv[1]}: no scan_out in the port list")
ports.remove("scan_out")
header = text[:start.end()] + ",\n    ".join(ports) + text[end:]
body, count = re.subn(r"^(\s*)output(\s+\[\d+:0\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", header, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{sys.argv[1]}: no output declaration of scan_out")
open(sys.argv[2], "w").write(body)
