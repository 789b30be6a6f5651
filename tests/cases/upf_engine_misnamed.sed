s/-elements {engine}/-elements {u_engine}/
