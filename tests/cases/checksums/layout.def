release layout
