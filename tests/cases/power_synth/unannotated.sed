s/^unannotated .*/unannotated    12/
