"""Write a copy of the macro's Liberty whose clock-pin energy gives the modelled macro power."""
import re
import sys

source, target, model_mw, period_ns = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
text = open(source).read()

# leakage in uW, and one rise and one fall on each of the two clock pins a cycle
leakage_mw = float(re.search(r"\n\s*cell_leakage_power\s*:\s*([\d.]+)", text).group(1)) / 1000
clock_pins = ("rclk", "wclk")
edges_per_cycle = 2 * len(clock_pins)
# internal energy is in pJ (capacitance unit times voltage unit squared)
energy_pj = (model_mw - leakage_mw) * period_ns / edges_per_cycle

def scale_pin(match):
    return re.sub(r'values \("[\d.]+, [\d.]+"\)', f'values ("{energy_pj:.4f}, {energy_pj:.4f}")', match.group(0))

for pin in clock_pins:
    text, count = re.subn(r"pin\(%s\)\s*\{.*?\n    \}\n" % pin, scale_pin, text, flags=re.S)
    if count != 1:
        sys.exit(f"pin {pin} not found once in {source}")

open(target, "w").write(text)
print(f"{target}: {energy_pj:.4f} pJ an edge on {', '.join(clock_pins)}, {leakage_mw:.3f} mW leakage, "
      f"{model_mw} mW at {period_ns} ns")
