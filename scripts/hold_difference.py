import sys


def read_slacks(path):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"hold_difference: FAIL {path}:{number}: cannot parse {line.strip()!r}")
            endpoint, slack = fields
            slacks[endpoint] = min(float(slack), slacks.get(endpoint, float("inf")))
    if not slacks:
        sys.exit(f"hold_difference: FAIL {path} holds no endpoint")
    return slacks


alone_path, flat_path, margin_text = sys.argv[1:4]
margin = float(margin_text)
alone = read_slacks(alone_path)
flat = read_slacks(flat_path)

# a tile endpoint in the flat run is the tile instance, a slash and its name in the tile alone
differences = []
for endpoint, flat_slack in flat.items():
    instance, separator, inner = endpoint.partition("/")
    if not separator or not instance.startswith("u_tile_") or inner not in alone:
        continue
    differences.append((alone[inner] - flat_slack, endpoint, alone[inner], flat_slack))
if not differences:
    sys.exit("hold_difference: FAIL no tile endpoint found in both runs")

differences.sort(reverse=True)
print(f"hold_difference: {len(differences)} tile endpoints compared")
for difference, endpoint, alone_slack, flat_slack in differences[:10]:
    print(f"  {difference:7.1f} ps  {endpoint}  alone {alone_slack:.1f} flat {flat_slack:.1f}")
worst = differences[0][0]
print(f"FIGURE hold_flat_loss_worst_ps {worst:.1f}")
if worst > margin:
    sys.exit(f"hold_difference: FAIL hold reads up to {worst:.1f} ps worse flat than alone, the margin is {margin:.1f} ps")
print(f"hold_difference: pass, the {margin:.1f} ps margin covers {worst:.1f} ps")
