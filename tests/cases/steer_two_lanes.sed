# Queue 0 open to every ALU lane of a cycle, so two ALU lanes can land there together
s/end else if (free\[0\]) begin/end else if (room[0]) begin/
