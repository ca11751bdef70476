import json
import sys

name, root = sys.argv[1:]
with open(f"{root}/{name}") as handle:
    design = json.load(handle)


# sign-off runs from the project's root, so every path of the copy gets the copy's folder in front
def rebase(paths):
    return [f"{root}/{path}" for path in paths]


design["files"] = rebase(design["files"])
design["inc"] = rebase(design["inc"])
design["model"] = f"{root}/{design['model']}"
bench = design["bench"]
bench["files"] = rebase(bench["files"])
bench["inc"] = rebase(bench["inc"])
bench["data"] = rebase(bench["data"])
bench["plusargs"] = [entry if entry == "+test=registers" else f"{entry} +cases={root}/tests/cases"
                     for entry in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
print()
