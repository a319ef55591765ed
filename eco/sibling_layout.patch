--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,5 +1,6 @@
 """Write the testbench cases in tests/cases/ from the model's scenes."""
 
+import argparse
 import os
 import sys
 
@@ -38,8 +39,8 @@
     return entries, index_words
 
 
-def write_case(name):
-    scene = scenes.build_case(name)
+def write_case(name, root=ROOT, layout="breadth"):
+    scene = scenes.build_case(name, layout)
     analysis = scenes.analyze(scene)
     problems = analysis.problems()
     if problems:
@@ -50,7 +51,7 @@
     # leaves below the depth limit are never requested, so they are not marked must
     entries, index_words = case_entries(analysis)
     tree = scene.tree
-    folder = os.path.join(ROOT, "tests", "cases", name)
+    folder = os.path.join(root, name)
     os.makedirs(folder, exist_ok=True)
     meta = [tree.root_address, tree.node_count, len(scene.rays), len(entries), model.NODE_BASE]
     write_hex(os.path.join(folder, "meta.hex"), f"{name} case, root, nodes, rays, leaf entries, node base",
@@ -69,8 +70,15 @@
 
 
 def main():
-    for name in sys.argv[1:] or CASES:
-        write_case(name)
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("names", nargs="*", default=list(CASES))
+    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"),
+                        help="folder that takes one folder per case")
+    parser.add_argument("--layout", choices=("breadth", "siblings"), default="breadth",
+                        help="node lines in breadth-first order, or with siblings four lines apart")
+    arguments = parser.parse_args()
+    for name in arguments.names:
+        write_case(name, arguments.out, arguments.layout)
 
 
 if __name__ == "__main__":
--- a/model/scenes.py
+++ b/model/scenes.py
@@ -235,7 +235,16 @@
     pass
 
 
-def build_tree(triangles, method, leaf_size):
+def node_line(number, layout):
+    """Line of a node, counted from the node base, by its breadth-first number."""
+    if layout == "siblings":
+        # A builder that keeps siblings in one bank: every 16 lines are taken
+        # column by column, so that nodes numbered in a row lie four lines apart.
+        return number & ~15 | (number & 3) << 2 | (number >> 2) & 3
+    return number
+
+
+def build_tree(triangles, method, leaf_size, layout="breadth"):
     low = triangles.min(axis=1)
     high = triangles.max(axis=1)
     centroid = (low + high) / 2
@@ -279,7 +288,7 @@
             kind, number = entry
             if kind == "interior":
                 node.set_child(slot, model.CHILD_INTERIOR, *quantized[slot],
-                               model.NODE_BASE + 64 * number)
+                               model.NODE_BASE + 64 * node_line(number, layout))
             else:
                 node.set_child(slot, model.CHILD_LEAF, *quantized[slot], model.LEAF_BASE + 16 * number)
                 leaf_boxes[number] = decoded[slot]
@@ -288,11 +297,17 @@
         box_high = [max(box[1][axis] for box in decoded) for axis in range(3)]
         true_box[("interior", index)] = (box_low, box_high)
 
+    # Lines that the layout leaves free hold empty nodes, so that the image
+    # stays one block from the node base.
+    lines = [Node() for _ in range(1 + max(node_line(number, layout) for number in range(len(nodes))))]
+    for number, node in enumerate(nodes):
+        lines[node_line(number, layout)] = node
+
     tree = Tree()
-    tree.nodes = nodes
-    tree.node_count = len(nodes)
+    tree.nodes = lines
+    tree.node_count = len(lines)
     tree.root_address = model.NODE_BASE
-    tree.by_line = {(model.NODE_BASE >> 6) + index: node for index, node in enumerate(nodes)}
+    tree.by_line = {(model.NODE_BASE >> 6) + node_line(number, layout): node for number, node in enumerate(nodes)}
     tree.levels = levels
     tree.depth = max(levels)
     tree.leaf_triangles = leaf_triangles
@@ -322,9 +337,9 @@
     return rng, size, grid, spacing, triangles
 
 
-def workload_scene():
+def workload_scene(layout="breadth"):
     rng, size, grid, spacing, triangles = workload_geometry()
-    tree = build_tree(triangles, "sah", 4)
+    tree = build_tree(triangles, "sah", 4, layout)
     rays = camera_rays((-4.0, -4.0, 8.0), (1.0, 15.0, 0.0), (14.0, 0.0, 0.0), (0.0, -14.0, 0.0),
                        16, 16, 1000.0)
     rays += bounce_rays(rng, grid, spacing, size, 128, 30.0)
@@ -831,7 +846,11 @@
 }
 
 
-def build_case(name):
+def build_case(name, layout="breadth"):
+    if layout != "breadth":
+        if name != "workload":
+            raise ValueError(f"the {layout} layout is built for the workload case only")
+        return workload_scene(layout)
     return BUILDERS[name]()
 
 
