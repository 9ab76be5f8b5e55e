import sys
import tomllib

path = sys.argv[1]
try:
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
except (OSError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"{path}: {error}")

sources = config.get("power", {}).get("sources")
if not isinstance(sources, dict) or not sources:
    sys.exit(f"{path}: no [power] sources")

for net, taps in sources.items():
    if not isinstance(taps, list) or not taps:
        sys.exit(f"{path}: sources.{net} is no list of taps")
    for tap in taps:
        if (not isinstance(tap, list) or len(tap) != 3 or not isinstance(tap[0], str)
                or not all(isinstance(value, (int, float)) for value in tap[1:])):
            sys.exit(f"{path}: sources.{net} has a tap that is not [layer, x, y]: {tap}")
        print(net, tap[0], tap[1], tap[2])
