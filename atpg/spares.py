import csv


def plain(name):
    return name.replace("\\", "").strip()


class SpareMap:
    def __init__(self, path):
        self.path = path
        self.rows = {}
        with open(path, newline="") as file:
            reader = csv.DictReader(file)
            columns = reader.fieldnames or []
            for column in ("cell", "type"):
                if column not in columns:
                    raise SystemExit(f"{path}: no column '{column}'")
            for line, row in enumerate(reader, start=2):
                name = plain(row["cell"] or "")
                if not name:
                    raise SystemExit(f"{path}: line {line} names no cell")
                if name in self.rows:
                    raise SystemExit(f"{path}: {name} is listed twice")
                if "state" in columns:
                    state = (row["state"] or "").strip()
                    if state not in ("unused", "used", "stitched"):
                        raise SystemExit(f"{path}: line {line}: state is '{state}', not unused, used or stitched")
                else:
                    used = (row.get("used") or "no").strip()
                    if used not in ("yes", "no"):
                        raise SystemExit(f"{path}: line {line}: used is '{used}', not yes or no")
                    state = "used" if used == "yes" else "unused"
                connections = {}
                for item in (row.get("connections") or "").split(";"):
                    if not item.strip():
                        continue
                    pin, equals, net = item.partition("=")
                    if not equals or not pin.strip():
                        raise SystemExit(f"{path}: line {line}: connection '{item.strip()}' is not pin=net")
                    net = plain(net)
                    connections[pin.strip()] = "" if net == "none" else net
                if connections and state == "unused":
                    raise SystemExit(f"{path}: line {line}: {name} has connections but is not marked used")
                self.rows[name] = {"tie": row["type"].strip() == "tie", "state": state, "connections": connections}

    def __contains__(self, name):
        return name in self.rows

    def state(self, name):
        return self.rows[name]["state"]

    def tie(self, name):
        return self.rows[name]["tie"]

    def connections(self, name):
        return self.rows[name]["connections"]
