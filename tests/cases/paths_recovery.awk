# turns the first setup check into a recovery check, a line the reader does not know
!done && /library setup time/ { sub(/library setup time/, "library recovery time"); done = 1 }
{ print }
