# Options of the tree builder that are this layout tool's own. Left unbounded, its tree builder
# spends skew on timing, so its skew limit is set to 100 ps.
set tree_options {-max_skew 0.1}
